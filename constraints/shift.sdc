# Foligno-MAA scan shift mode

# clocks
# The tester drives core_clk and hclk in phase from one source during shift, so both ports carry the one scan clock.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk hclk}]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode holds both test controls high, which bypasses the reset synchronizers and selects the scan inputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# port budgets, a quarter of the scan period on every timed port
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set timed_inputs [get_ports {core_rst_n dc_* hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[*] bist_start}]
set_input_delay {*}$scan_outside -max 10.0 $timed_inputs
set_input_delay {*}$scan_outside -min 0.0 $timed_inputs
set_output_delay {*}$scan_outside -max 10.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
