# Foligno-MAA revision B functional mode

# Revision B keeps every constraint of revision A and tightens only the hold uncertainty and the maximum transition.
source $::env(MAA_ROOT)/constraints/func.sdc
set_clock_uncertainty -hold 0.06 [all_clocks]
set_max_transition 0.8 [current_design]
