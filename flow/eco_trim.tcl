# Last timing misses of the closure ECO's database, with sign-off's extraction of that database
# Every net is extracted here, so the repair needs no allowance for estimated clock or repeater nets. Setup is
# repaired by sizing, hold by delay cells, and only the nets whose pins changed, with the nets that MAA_REROUTE_NETS
# lists, are routed again.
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

# register clock pins over the clock rules' transition, read on sign-off's extraction of the database that this stage
# starts from (revision A only: MAA_TRIM_CLOCK_SINKS is 1 in make closure). The closure ECO's step judges them on the
# routed database before its own routes, and in run deadline-repair the leaf net clknet_3_4__leaf__181149_, routed again
# 700 um to that step's new buffer eco_far_clock_8, left two registers beside that buffer at 152.7 and 151.6 ps at
# typical in sign-off (195 ps at slow), against 150. The same step runs here, with the same limit at the slow corner;
# the setup and hold repairs below see its buffers. Revision B keeps A's clock tree, so its trim stage leaves it.
if {[info exists ::env(MAA_TRIM_CLOCK_SINKS)] && $::env(MAA_TRIM_CLOCK_SINKS) == 1} {
  maa_buffer_far_clock_sinks $block trim
} else {
  puts "trim: clock pins left as they are (MAA_TRIM_CLOCK_SINKS is not 1)"
}

# setup
# Sizing only: a pin swap leaves the extracted network of its nets naming the old pins, so the session reads the
# swapped nets too fast. In run measurement-repairs ten swaps took the trim session from -0.134 to +0.052 ns, and
# sign-off's extraction of the rerouted database read -0.123 ns on the same path (u_detector.mac_b[117]).
repair_timing_helper -setup -setup_margin 0.05 -sequence "sizeup"

# Pins over the capacitance limit at CORNER (Liberty's, where the SDC gives none), or less than
# ::maa_cap_margin (pF) under it: a dict of net name to {driver cell, loads, capacitance, driver pin}, as
# maa_slew_offenders gives for the transition limit. A pin or net that can't be found stops the session, since its net
# would go unrepaired.
# Every pin is listed and read here, since the timer's list of violators leaves out pins less than 1 fF over: in run
# deadline-repair it gave u_frontend.u_burst_1/u_macro/A_DOUT[14] (70.5 fF) alone, and sign-off failed the trim
# database on A_DOUT[12] of the same memory (64.53 fF against 64.0, already so in the eco database). The margin
# covers the coupling that this stage's own routes add to a memory output's neighbours.
set ::maa_cap_margin 0.001
proc maa_capacitance_offenders {corner tag} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_capacitance -scenes $corner -digits 6 -no_line_splits -max_count 10000000
  set text [sta::redirect_string_end]
  set found [dict create]
  set read 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)} $line -> name limit cap slack state]} {
      continue
    }
    incr read
    if {$slack >= $::maa_cap_margin} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [$pin is_top_level_port] && $state eq "MET"} {
      puts "$tag: port $name is [format %.2f [expr {$slack * 1000}]] fF under its capacitance limit, left as it is"
      continue
    }
    if {$pin eq "NULL" || [$pin is_top_level_port] || [set net [$pin net]] eq "NULL"} {
      puts "$tag: FAIL $name is over the capacitance limit but its net is not found"
      exit 1
    }
    set db_net [sta::sta_to_db_net $net]
    set driver_term [$db_net getFirstOutput]
    if {$driver_term eq "NULL"} {
      puts "$tag: FAIL [$db_net getName] is over the capacitance limit but has no driving cell"
      exit 1
    }
    set driver_cell [[[$driver_term getInst] getMaster] getName]
    set loads [expr {[llength [$db_net getITerms]] - 1}]
    puts "$tag: [$db_net getName] [format %.1f [expr {$cap * 1000}]] fF at $name (at most\
      [format %.1f [expr {$limit * 1000}]]), driver $driver_cell, $loads loads"
    dict set found [$db_net getName] [list $driver_cell $loads $cap [$driver_term getName]]
  }
  if {$read == 0} {
    puts "$tag: FAIL the timer listed no pin for the capacitance limit at $corner"
    exit 1
  }
  puts "$tag: $read pins read, [dict size $found] nets over the capacitance limit at $corner or within\
    [expr {$::maa_cap_margin * 1000}] fF of it"
  return $found
}

# transition and capacitance
# Each net over the transition limit gets a larger driver, else a buffer after it. A memory output over its
# capacitance limit gets a buffer at its pin, which takes all its loads, and a standard cell over it a larger size.
# Revision A's sign-off probe of run acs-carry-save's trim database, which this stage had left to the closure ECO,
# found a buf_1 driving 508 um to one flop (1.212 ns at slow against 1.2) and u_capture.u_ring_3/u_macro/B_DOUT[29]
# driving 192 um to one buffer and a diode (65.9 fF against the memory's 64 fF). Revision B's limit of 0.8 ns finds
# nets that B's ECO routed anew; with sign-off's extraction of B they are read as routed (run revb-from-trim: 15 pins
# over 0.8 ns at slow on B's database, worst _275796_/B 0.907 ns behind a nand3_1). Setup is repaired again after it,
# since the larger drivers load their inputs. repair_design stops here, as the setup repair has the global routes
# read back (RSZ-0074 on a net that the repairs had not touched, run revb-trim).
unset_case_analysis [get_ports {scan_in[*]}]
set capacitance [maa_capacitance_offenders slow trim]
set macro_capacitance [dict create]
set cell_capacitance [dict create]
dict for {net_name entry} $capacitance {
  if {[[[[$block findITerm [lindex $entry 3]] getInst] getMaster] isBlock]} {
    dict set macro_capacitance $net_name $entry
  } else {
    dict set cell_capacitance $net_name $entry
  }
}
# A prefix whose buffer (or diode) names the block doesn't hold yet: revision B's trim stage starts from a database in
# which revision A's trim stage has already placed trim_macro_slew_buffer_0 and trim_macro_diode_0, and dbInst_create
# gives NULL for a name in use (revision B of run deadline-repair stopped on both).
proc maa_unused_prefix {block prefix {kind slew_buffer}} {
  set name $prefix
  set n 1
  while {[$block findInst ${name}_${kind}_0] ne "NULL"} {
    incr n
    set name $prefix$n
  }
  return $name
}
maa_buffer_slew_nets $block $macro_capacitance [maa_unused_prefix $block trim_macro]
maa_upsize_slew_drivers $block $cell_capacitance trim_cap
maa_upsize_slew_drivers $block [maa_slew_offenders slow trim] trim
maa_buffer_slew_nets $block [maa_slew_offenders slow trim] [maa_unused_prefix $block trim_late]
set_case_analysis 0 [get_ports {scan_in[*]}]
repair_timing_helper -setup -setup_margin 0.05 -sequence "sizeup"

# hold
# The core_clk-hclk paths are timed as the shift mode times them, and scan_in gets the shift mode's input delay
# (flow/eco.tcl gives the reasons). In run closure-eco-3 sign-off found scan_in[5] to u_fit.e_q[15] 0.4 ps short.
unset_case_analysis [get_ports {scan_in[*]}]
maa_crossing_hold 1
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[*]}]
repair_timing_helper -hold -hold_margin 0.03
maa_crossing_hold 0
set_case_analysis 0 [get_ports {scan_in[*]}]

maa_follow_diodes $block $diode_pairs $before [maa_unused_prefix $block trim macro_diode]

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
    # Under a memory the gate is the memory's own, and its wire reaches the pin that its edge shows next to it, so
    # every signal input within 1 um of the nearest one gets a diode, beside its pin: in run deadline-repair the
    # markers 10 um inside u_capture.u_ring_3 lay as near A_BIST_DIN[16] as B_BIST_DIN[16], whose net (a tie net with
    # a long Metal2 strap along the memory's edge) had its diodes only through Metal3, and one diode on the first of
    # the two, placed at the memory's origin, left the ratio unchanged.
    set picks [list $best]
    if {[[[$best getInst] getMaster] isBlock]} {
      set picks {}
      foreach term [[$best getInst] getITerms] {
        set net [$term getNet]
        if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
          continue
        }
        lassign [$term getAvgXY] ok tx ty
        if {abs($tx - $px) + abs($ty - $py) <= $best_distance + $dbu} {
          lappend picks $term
        }
      }
    }
    foreach best $picks {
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
    if {[[$cell getMaster] isBlock]} {
      # at the pin; legalization takes it to the nearest free site outside the memory
      lassign [$best getAvgXY] ok tx ty
      $inst setLocation $tx $ty
    } else {
      $inst setLocation {*}[$cell getLocation]
    }
    $inst setPlacementStatus PLACED
    puts "$prefix: $name on [$net getName] beside [$cell getName]/[[$best getMTerm] getName]"
    }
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

# nets routed again because sign-off's DRC flags their routing: MAA_REROUTE_NETS names a file of net names, one a line
# ('#' starts a comment). Each loses its wires with the touched nets and is routed again beside them. A name that the
# block doesn't hold, or a net without wires, stops the session, since the marker would stay.
proc maa_reroute_listed {block path touched prefix} {
  if {![file readable $path]} {
    puts "$prefix: FAIL no net list $path"
    exit 1
  }
  set file [open $path]
  set lines [split [read $file] \n]
  close $file
  set count 0
  foreach line $lines {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
      continue
    }
    if {[llength $line] != 1} {
      puts "$prefix: FAIL unread net list line '$line'"
      exit 1
    }
    set net [$block findNet $line]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      puts "$prefix: FAIL listed net $line is not a routed net of the block"
      exit 1
    }
    dict set touched $line $net
    incr count
    puts "$prefix: $line routed again (listed)"
  }
  puts "$prefix: $count listed nets routed again"
  return $touched
}
if {[info exists ::env(MAA_REROUTE_NETS)] && $::env(MAA_REROUTE_NETS) ne ""} {
  set touched [maa_reroute_listed $block $::env(MAA_REROUTE_NETS) $touched trim]
}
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
