# Clock tree settings
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MAA_ROOT)/flow/post_cts.tcl
# The tree starts from a root buffer at the middle of the die, with sg13g2_buf_16 every 600 um on the trunk, leaves of
# eight registers (the kit's fanout limit binds clock nets too), and the clock gates and memories, which the tool
# clocks apart from the registers, clustered by eight within 100 um. On the placed frozen netlist this reached the
# core_clk registers at 3.01 ns on average (2.54 to 3.91) with 3,597 clock buffers, where the stock buffers at 200 um
# took 4.46 ns (4.09 to 5.02) with 4,711 (run clock-tree-trials).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
                  -root_buf sg13g2_buf_16 -buf_list "sg13g2_buf_8 sg13g2_buf_16" -distance_between_buffers 600 \
                  -macro_clustering_size 8 -macro_clustering_max_diameter 100
# Sign-off read func hold at -0.075 ns at the fast corner where the flow had closed it with its 0.05 ns margin (run
# first-pass), so the margin covers that difference of 0.125 ns.
export HOLD_SLACK_MARGIN = 0.13
