# Routing and finishing settings

# routing
# Antenna diodes at the memories' pins, which check_antennas cannot judge (flow/macro_antenna.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(MAA_ROOT)/flow/macro_antenna.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# Decap cells are left out of the fill, because placed after detailed routing they break the kit's Metal1 rules.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
