# Foligno-MAA functional mode

# clocks
create_clock -name core_clk -period 9.615 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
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

# Functional mode holds both test controls low, which selects the reset synchronizers and the functional scan mux inputs.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]
set_max_transition 1.2 [current_design]

# port budgets
source /opt/signoff/sdc.tcl

# west: samples and slot strobe
set core_outside [at_mean_arrival core_clk]
set west_inputs [get_ports {dc_valid dc_carrier[*] dc_data[*] dc_slot}]
set_input_delay {*}$core_outside -max 4.3 $west_inputs
set_input_delay {*}$core_outside -min 0.0 $west_inputs

# east: result stream
set east_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 3.8 $east_outputs
set_output_delay {*}$core_outside -min 0.0 $east_outputs

# south: memory BIST
set_output_delay {*}$core_outside -max 4.8 [get_ports {bist_done bist_fail}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {bist_done bist_fail}]
set_input_delay {*}$core_outside -max 4.8 [get_ports bist_start]
set_input_delay {*}$core_outside -min 0.0 [get_ports bist_start]

# north: AHB-Lite
set bus_outside [at_mean_arrival hclk]
set north_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set north_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$bus_outside -max 9.0 $north_inputs
set_input_delay {*}$bus_outside -min 0.0 $north_inputs
set_output_delay {*}$bus_outside -max 8.0 $north_outputs
set_output_delay {*}$bus_outside -min 0.0 $north_outputs

# asynchronous inputs
# core_rst_n is asserted at any time and released through two-flop synchronizers on both clocks. It is bounded to one
# core cycle from the pin, so that the synchronizers see a clean level, and gets no hold check because they take the
# metastable case. Its delay is given against the ideal clock, so that the bound counts from the pin rather than from
# the registers' clock arrival, which after the tree would eat most of the cycle.
# bist_start is synchronized as well, but it also has a budget of 4.8 ns against core_clk (south, above), under which
# it is timed like any other input.
# hresetn is left out on purpose. The bus releases it on an hclk edge, and it resets only hclk flops, so it keeps the
# 9.0 ns bus budget above and is timed by their recovery and removal checks.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_max_delay 9.6 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# clock domain crossings
# The AHB handshake crosses in both directions through two-flop synchronizers, with the address and data held stable
# by the requester. The held words must settle within one core cycle, so the crossings are bounded by 9.6 ns from
# register to register and have no hold check.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# scan ports
# The tester holds the scan inputs low in functional mode, and they reach only scan multiplexer inputs that scan_en
# deselects here.
set_case_analysis 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_outside -max 0.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
# A scan output carries the last flop of its chain, which nobody samples outside shift.
set_false_path -to [get_ports {scan_out[*]}]
