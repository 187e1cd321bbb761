# Timing ECO on the routed and filled database
# Run inside the flow's environment (make eco). It reads the routed database of the variant MAA_ECO_FROM with the
# sign-off parasitics of each corner (MAA_ECO_SPEF, the parasitics folder of a sign-off run), delays the clock leaves
# of registers that miss setup where the paths they launch have room (flow/useful_skew.tcl), repairs transition,
# setup and hold there, lets only new and changed cells move, routes the nets whose pins changed, fills again and
# writes 6_1_fill.odb of this variant, from which the flow's final report and GDS steps go on.

# The flow's own SDC is read, with the tree flagged as built, so that the port budgets follow the clock arrivals.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/../$::env(MAA_ECO_FROM)/6_final.odb
source $::env(MAA_ROOT)/flow/eco_common.tcl
maa_plain_names [ord::get_db_block] eco
set ::clock_tree_built 1
log_cmd read_sdc $::env(MAA_SDC_FLOW)
# wire terms of the nets that the ECO changes, in the sign-off extraction's terms
source $::env(MAA_ROOT)/flow/parasitics.tcl

source $::env(MAA_ROOT)/flow/clock_fixes.tcl
source $::env(MAA_ROOT)/flow/useful_skew.tcl
proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

set failure [maa_read_spef_folder $::env(MAA_ECO_SPEF) $::env(CORNERS)]
if {$failure ne ""} {
  eco_fail $failure
}

# slack before the repair, with the sign-off parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1 -digits 3
}

set block [ord::get_db_block]
remove_fillers
lassign [maa_snapshot $block] before net_terms
maa_open_repairs
set diode_pairs [maa_pair_diodes $block eco]

# the clock trees' corrections of the step after the tree; on a database built with them they find nothing to do
maa_split_clock_buffers $block eco
maa_move_far_sinks $block
maa_match_hclk $block eco
# clock gates whose output is over revision B's transition limit of 0.8 ns at slow, less 10%: B keeps this tree frozen
maa_buffer_gate_outputs $block 0.72 eco
puts [format "eco: mean arrival core_clk %.3f ns, hclk %.3f ns" [maa_mean_arrival core_clk] [maa_mean_arrival hclk]]

maa_trim_hclk $block eco
# registers far out on their clock leaf, then useful skew at the leaves whose registers miss setup
maa_buffer_far_clock_sinks $block eco
maa_useful_skew $block eco
report_worst_slack -max -digits 3
report_tns -digits 3

# transition
# scan_in is held at 0 in the functional mode, which would hide its wires from repair_design. They run from the
# south edge to the chains' first flops, and sign-off judges their slew in the shift mode.
unset_case_analysis [get_ports {scan_in[*]}]
set offenders [maa_slew_offenders slow eco]
maa_split_ties $block $offenders eco
maa_repeat_detours $block $offenders $::env(RESULTS_DIR)/../$::env(MAA_ECO_FROM)/6_final.odb eco
maa_buffer_ports $block eco
repair_design_helper
maa_upsize_slew_drivers $block [maa_slew_offenders slow eco] eco
maa_buffer_slew_nets $block [maa_slew_offenders slow eco] eco
maa_slew_offenders slow eco

# setup, then hold
# The margins are smaller than the flow's, because the parasitics here are sign-off's own and only the nets that
# the ECO changes are estimated: 30 ps for setup, 50 ps for hold (the flow's 0.13 ns covered the gap between its
# wire estimates and sign-off's extraction, run first-pass). Setup is repaired by sizing and pin swaps only
# (flow/eco_common.tcl, maa_open_repairs).
repair_timing_helper -setup -setup_margin 0.03 -sequence "sizeup,swap"
# The registers below the ECO's clock buffers take more hold uncertainty than the 0.04 ns of the SDC, for the hold
# repair only (flow/eco_common.tcl, maa_eco_clock_pins): 0.19 ns below the useful-skew buffers, and 0.34 ns below the
# far-sink buffers, whose registers sign-off found up to 0.242 ns later than the session did.
set skew_pins [maa_eco_clock_pins $block {eco_skew_*}]
set far_pins [maa_eco_clock_pins $block {eco_far_clock_*}]
set eco_clock_pins [concat $skew_pins $far_pins]
puts "eco: [llength $skew_pins] register clock pins below useful-skew buffers take 0.19 ns of hold uncertainty,\
  [llength $far_pins] below far-sink buffers 0.34 ns"
if {[llength $skew_pins]} {
  set_clock_uncertainty -hold 0.19 $skew_pins
}
if {[llength $far_pins]} {
  set_clock_uncertainty -hold 0.34 $far_pins
}
# hold across core_clk and hclk as the shift mode times it (flow/eco_common.tcl, maa_crossing_hold), and scan_in
# with the shift mode's input delay of 0 at the mean clock arrival: the functional SDC leaves scan_in untimed, and
# sign-off found scan_in[5] to u_fit.e_q[15] 1 ps short in the shift mode at fast (run closure-eco-2)
maa_crossing_hold 1
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[*]}]
repair_timing_helper -hold -hold_margin 0.05
maa_crossing_hold 0
if {[llength $eco_clock_pins]} {
  set_clock_uncertainty -hold 0.04 $eco_clock_pins
}
set_case_analysis 0 [get_ports {scan_in[*]}]

maa_follow_diodes $block $diode_pairs $before eco
maa_place_changed $block $before

# cells added, changed and removed, and the nets to route again
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed"
maa_check_port_nets $block eco
set touched [maa_touched_nets $block $before $net_terms]
source $::env(MAA_ROOT)/flow/eco_route.tcl
set failure [maa_route_again $touched $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
if {$failure ne ""} {
  eco_fail $failure
}

# slack after the ECO, with the flow's estimates on the rerouted nets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
