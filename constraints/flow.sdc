# Foligno-MAA flow constraints: the functional mode with the test controls free

source $::env(MAA_ROOT)/constraints/func.sdc

# The flow releases the case analysis of func.sdc on scan_en, so that the resizer buffers its net and the hold repair
# sees the shift paths. test_mode stays at 0, because free it would time the reset bypass from the reset pins to every
# flop, a path that only shift mode uses. Sign-off holds both again in each of its two modes.
unset_case_analysis [get_ports scan_en]
