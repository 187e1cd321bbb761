# Timing ECO on the routed and filled database
# Run inside the flow's environment (make eco). It reads the routed database of the variant MAA_ECO_FROM with the
# sign-off parasitics of each corner (MAA_ECO_SPEF, the parasitics folder of a sign-off run), repairs slew, setup and hold there,
# lets only new and changed cells move, routes the nets whose pins changed, fills again and writes 6_1_fill.odb of
# this variant, from which the flow's final report and GDS steps go on.

# The flow's own SDC is read, with the tree flagged as built, so that the port budgets follow the clock arrivals.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/../$::env(MAA_ECO_FROM)/6_final.odb
set ::clock_tree_built 1
log_cmd read_sdc $::env(MAA_SDC_FLOW)
source $::env(PLATFORM_DIR)/setRC.tcl

source $::env(MAA_ROOT)/flow/clock_fixes.tcl
proc eco_fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

# sign-off names each file after its corner's Liberty, as slow_1p08V_125C.spef
foreach corner {slow fast typ} {
  set spef [glob -nocomplain $::env(MAA_ECO_SPEF)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    eco_fail "no single sign-off parasitics file for corner $corner in $::env(MAA_ECO_SPEF)"
  }
  log_cmd read_spef -corner $corner [lindex $spef 0]
}

# slack before the repair, with the sign-off parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

set block [ord::get_db_block]
remove_fillers
# the cells as they stand before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental

# the clock trees' corrections of the step after the tree; on a database built with them they find nothing to do
maa_split_clock_buffers $block eco
maa_move_far_sinks $block
maa_match_hclk $block eco
puts [format "eco: mean arrival core_clk %.3f ns, hclk %.3f ns" [maa_mean_arrival core_clk] [maa_mean_arrival hclk]]

repair_design_helper
repair_timing_helper -setup
repair_timing_helper -hold

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# nets on a new, resized or moved cell lose their wires and are routed again
set touched [dict create]
set changed 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name]} {
    if {[dict get $before $name] eq $now} {
      continue
    }
    incr changed
  } else {
    incr added
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed 0
dict for {name entry} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed"
source $::env(MAA_ROOT)/flow/eco_route.tcl
set failure [maa_route_again $touched $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
if {$failure ne ""} {
  eco_fail $failure
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
