# Corrections of the clock trees and timing repair after the clock tree, with port budgets against the built tree

set ::clock_tree_built 1
read_sdc $::env(MAA_SDC_FLOW)
# wire estimates in the sign-off extraction's terms (flow/parasitics.tcl)
source $::env(MAA_ROOT)/flow/parasitics.tcl
estimate_parasitics -placement

# fanout of the trees' first buffers, registers far from their buffer, hclk latency against core_clk's
source $::env(MAA_ROOT)/flow/clock_fixes.tcl
set block [ord::get_db_block]
maa_split_clock_buffers $block cts
maa_move_far_sinks $block
maa_balance_leaves $block hclk cts
maa_match_hclk $block cts
estimate_parasitics -placement
puts [format "clock_fixes: mean arrival core_clk %.3f ns, hclk %.3f ns after the corrections" \
  [maa_mean_arrival core_clk] [maa_mean_arrival hclk]]

# the SDC again, so that the bus budgets follow the hclk tree's new latency
read_sdc $::env(MAA_SDC_FLOW)
# The repair here leaves out the buffering move. On the repaired datapath it built chains of 32, 19 and 8 buf_1 between
# neighbouring gates of the fit's running-sum adder (3.5 ns on running_p at global routing) that no later repair
# undid; without it the repair closed setup at the tree with sizing and pin swaps alone (run datapath-repairs).
repair_timing_helper -sequence unbuffer,sizedown,sizeup,swap,clone,split
detailed_placement
