# Timing repair after the clock tree, with port budgets against the built tree

set ::clock_tree_built 1
read_sdc $::env(MAA_SDC_FLOW)
repair_timing_helper
detailed_placement
