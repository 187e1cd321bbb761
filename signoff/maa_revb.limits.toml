# Foligno-MAA, revision B: the specification's limits for the ECO on the routed revision A database
kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[timing]
max_slew_ns = 0.8
max_delay_ns = 9.6

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 9.615

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.06, 0.3]

[[timing.port]]
name = ["dc_*"]
modes = ["func"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["bist_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# function, clock tree, macros and pins stay as revision A routed them
[frozen]
start = "build/flow/results/ihp-sg13g2/maa/trim/6_final.odb"
keep = ["logic", "ports", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "bench_burst_cycles"
max = 7500

[[goal]]
figure = "bench_deadline_slack_cycles"
min = 0

# outline at RTL freeze: 53% starting utilization, 2:1, die 3,577.98 x 1,798.99 um
[[goal]]
figure = "die_area_um2"
max = 6437000

# ECO size, as a share of revision A's placed cells
# Revision A's count is taken back from B's, because the run measures only the final layout. A resized cell that
# also moved counts in both goals, which is stricter than the specification.
[[goal]]
figure = "eco_added_resized_pct"
value = "100 * (cells_added + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 3

[[goal]]
figure = "eco_moved_pct"
value = "100 * cells_moved / (placed_cells - cells_added + cells_removed)"
max = 2
