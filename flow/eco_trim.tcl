# Last timing misses of the closure ECO's database, with sign-off's extraction of that database
# Every net is extracted here, so the repair needs no allowance for estimated clock or repeater nets. Setup is
# repaired by sizing and pin swaps, hold by delay cells, and only the nets whose pins changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/../$::env(MAA_ECO_FROM)/6_final.odb
source $::env(MAA_ROOT)/flow/eco_common.tcl
source $::env(MAA_ROOT)/flow/clock_fixes.tcl
maa_plain_names [ord::get_db_block] trim
set ::clock_tree_built 1
log_cmd read_sdc $::env(MAA_SDC_FLOW)
source $::env(MAA_ROOT)/flow/parasitics.tcl

set failure [maa_read_spef_folder $::env(MAA_ECO_SPEF) $::env(CORNERS)]
if {$failure ne ""} {
  puts "trim: FAIL $failure"
  exit 1
}

# before
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 3 -digits 3
}

set block [ord::get_db_block]
remove_fillers
lassign [maa_snapshot $block] before net_terms
maa_open_repairs
set diode_pairs [maa_pair_diodes $block trim]

# setup
repair_timing_helper -setup -setup_margin 0.05 -sequence "sizeup,swap"

# transition, for revision B's trim only (MAA_TRIM_SLEW set)
# B's limit of 0.8 ns finds nets that B's ECO routed anew; with sign-off's extraction of B they are read as routed
# (run revb-from-trim: 15 pins over 0.8 ns at slow on B's database, worst _275796_/B 0.907 ns behind a nand3_1). Setup
# is repaired again after it, since the larger drivers load their inputs. Each net over the limit gets a larger
# driver, else a buffer after it; repair_design stops here, as the setup repair has the global routes read back
# (RSZ-0074 on a net that the repairs had not touched, run revb-trim).
if {[info exists ::env(MAA_TRIM_SLEW)]} {
  unset_case_analysis [get_ports {scan_in[*]}]
  maa_upsize_slew_drivers $block [maa_slew_offenders slow trim] trim
  maa_buffer_slew_nets $block [maa_slew_offenders slow trim] trim_late
  set_case_analysis 0 [get_ports {scan_in[*]}]
  repair_timing_helper -setup -setup_margin 0.05 -sequence "sizeup,swap"
}

# hold
# The core_clk-hclk paths are timed as the shift mode times them, and scan_in gets the shift mode's input delay
# (flow/eco.tcl gives the reasons). In run closure-eco-3 sign-off found scan_in[5] to u_fit.e_q[15] 0.4 ps short.
unset_case_analysis [get_ports {scan_in[*]}]
maa_crossing_hold 1
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[*]}]
repair_timing_helper -hold -hold_margin 0.03
maa_crossing_hold 0
set_case_analysis 0 [get_ports {scan_in[*]}]

maa_follow_diodes $block $diode_pairs $before trim

# antenna diodes at the gates that the strict antenna check flags on the database that this stage starts from
# MAA_ANTENNA_POINTS names a file of marker centres, one "x y" line in um (scripts/antenna_count.py --points on make
# antenna-strict's report of that database). The strict copy of the kit's deck counts only a diode as protection, so
# a long net into one small gate whose driver's drain is under 0.16 um2 fails it, although the flow's antenna repair,
# with the kit's rule, counts the driver (run rebuild: _023426_, an inv_1 into a clock gate's GATE pin 290 um away, at
# 200.05 against 200). Each marker gets a diode on the net of the nearest signal input of the cell under it, placed
# beside that cell and legalized with the other changed cells; its net is routed again.
proc maa_strict_antenna_diodes {block path prefix} {
  if {![file readable $path]} {
    puts "$prefix: FAIL no antenna marker file $path"
    exit 1
  }
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set nets {}
  foreach line $lines {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s*$} $line -> x y]} {
      puts "$prefix: FAIL unread antenna marker line '$line'"
      exit 1
    }
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set best ""
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {$px < [$box xMin] || $px > [$box xMax] || $py < [$box yMin] || $py > [$box yMax]} {
        continue
      }
      if {[$inst getMaster] eq $diode} {
        continue
      }
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        lassign [$term getAvgXY] ok tx ty
        set distance [expr {abs($tx - $px) + abs($ty - $py)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $term
          set best_distance $distance
        }
      }
    }
    if {$best eq ""} {
      puts "$prefix: FAIL no cell input under the antenna marker at $x $y"
      exit 1
    }
    set net [$best getNet]
    if {[$net getName] in $nets} {
      continue
    }
    lappend nets [$net getName]
    set cell [$best getInst]
    # a name that the block doesn't hold yet: revision B's trim stage starts from a database in which revision A's
    # trim stage has already placed trim_antenna_diode_1, and dbInst_create gives NULL for a name in use
    set index [llength $nets]
    while {[$block findInst ${prefix}_antenna_diode_$index] ne "NULL"} {
      incr index
    }
    set name ${prefix}_antenna_diode_$index
    set inst [odb::dbInst_create $block $diode $name]
    if {$inst eq "NULL"} {
      puts "$prefix: FAIL no diode $name could be made on [$net getName]"
      exit 1
    }
    [$inst findITerm A] connect $net
    $inst setLocation {*}[$cell getLocation]
    $inst setPlacementStatus PLACED
    puts "$prefix: $name on [$net getName] beside [$cell getName]/[[$best getMTerm] getName]"
  }
  puts "$prefix: [llength $nets] antenna diodes at gates that the strict antenna check flags"
}
if {[info exists ::env(MAA_ANTENNA_POINTS)]} {
  maa_strict_antenna_diodes $block $::env(MAA_ANTENNA_POINTS) trim
}

maa_place_changed $block $before

# changes and routing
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
puts "trim: $added cells added, $changed resized or moved"
maa_check_port_nets $block trim
set touched [maa_touched_nets $block $before $net_terms]
source $::env(MAA_ROOT)/flow/eco_route.tcl
set failure [maa_route_again $touched $::env(REPORTS_DIR)/6_0_trim_drc.rpt]
if {$failure ne ""} {
  puts "trim: FAIL $failure"
  exit 1
}

# after, with the flow's estimates on the rerouted nets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
