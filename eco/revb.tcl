# Revision B: hold and transition ECO on the routed revision A database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/../trim/6_final.odb
source $::env(MAA_ROOT)/flow/eco_common.tcl
source $::env(MAA_ROOT)/flow/clock_fixes.tcl
maa_plain_names [ord::get_db_block] revb
set ::clock_tree_built 1
log_cmd read_sdc $::env(MAA_SDC_FLOW)
source $::env(MAA_ROOT)/flow/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc revb_fail {message} {
  puts "revb: FAIL $message"
  exit 1
}

# parasitics of revision A
# MAA_REVB_SPEF is a folder with one SPEF file per corner, named after it: a sign-off run's parasitics folder, or by
# default sign-off's own extraction of revision A, which make revb runs ahead of this script, so that the repairs see
# sign-off's wire terms (with the flow's extraction, run closure-eco-3's B database had 43 pins over 0.8 ns at slow
# at sign-off, some on nets that this session had not touched). The extraction cannot run here, because
# extract_parasitics drops the router's patches from the database that it reads, and this session writes the
# database back.
if {![info exists ::env(MAA_REVB_SPEF)]} {
  revb_fail "MAA_REVB_SPEF names no parasitics folder"
}
set failure [maa_read_spef_folder $::env(MAA_REVB_SPEF) $::env(CORNERS)]
if {$failure ne ""} {
  revb_fail $failure
}

# slack before the ECO
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay min_max -format end -group_path_count 1 -digits 3
}

# clock tree frozen
# The clock nets and the buffers and inverters between them are held through the repairs, so that none is resized
# or buffered. Clock gates stay free, because a held gate would stop repair_design at its enable pin (RSZ-3006), and
# are checked afterwards with the rest of the clock network. Macros have no other size, and no repair moves a pin.
set held {}
set clock_cells [dict create]
foreach net [sta::find_all_clk_nets] {
  $net setDoNotTouch 1
  lappend held $net
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    dict set clock_cells [$inst getName] [[$inst getMaster] getName]
    set inputs_on_clock 1
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && ([$input getNet] eq "NULL" || ![[$input getNet] isDoNotTouch])} {
        set inputs_on_clock 0
      }
    }
    if {$inputs_on_clock} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
  }
}
puts "revb: [llength $held] nets and cells of the clock network held, [dict size $clock_cells] clock cells checked"

# scan_in is held at 0 in the functional mode, which would hide its wires from repair_design. They run from the
# south edge to the chains' first flops, and sign-off judges their slew in the shift mode.
unset_case_analysis [get_ports {scan_in[*]}]
set offenders [maa_slew_offenders slow revb]

# cells as they stand before the ECO
# Fill and tap cells are counted neither as changes nor in the base. They carry no function, every ECO removes the
# fill and places it whole again, and in the base the fill's tens of thousands of cells would shrink every share.
# The kit has no tap cells, but a tap is physical only in the same way.
remove_fillers
lassign [maa_snapshot $block] before net_terms
maa_open_repairs
set diode_pairs [maa_pair_diodes $block revb]

# held clock nets over the limit
# The clock network is frozen, so a held net over B's limit can't be repaired here: the repairs below leave held nets
# alone, and the detour repeaters stop on one (ODB-0373). Revision A's closure ECO buffers the clock gate outputs
# over B's limit (flow/clock_fixes.tcl, maa_buffer_gate_outputs); a held net still over it stops the session.
dict for {net_name entry} $offenders {
  lassign $entry driver_cell loads slew driver_pin
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    revb_fail "the held clock net $net_name ($driver_cell $driver_pin) reads $slew ns, over B's limit, in A's clock tree"
  }
}

# tie cells beside their far loads (flow/eco_common.tcl)
maa_split_ties $block $offenders revb
maa_repeat_detours $block $offenders $::env(RESULTS_DIR)/../trim/6_final.odb revb

# transition repair
# repair_design resizes the driver where that suffices, and otherwise buffers the net along its route, splitting
# its loads. A margin of 20% is kept, because every repaired net is routed again and extracted afresh at sign-off:
# with 10%, sign-off found 96 pins over 0.8 ns at slow on the routed database, most of them between 0.80 and 0.95 ns
# on nets that the session had estimated at 0.72 ns or less (run closure-eco-2's B database, run revb-probe).
log_cmd repair_design -slew_margin 20 -verbose
puts "revb: after repair_design"
set left [maa_slew_offenders slow revb]
puts [format "%-44s %-26s %-26s %5s %5s %6s %6s" net "driver before" "driver now" loads now slew now]
set fixed 0
dict for {net_name entry} $offenders {
  lassign $entry driver_cell loads slew driver_pin
  if {$driver_cell eq "port"} {
    set net [[$block findBTerm $driver_pin] getNet]
  } else {
    set net [[$block findITerm $driver_pin] getNet]
  }
  set driver_term [$net getFirstOutput]
  set driver_now [expr {$driver_term eq "NULL" ? "port" : [[[$driver_term getInst] getMaster] getName]}]
  set loads_now [expr {[llength [$net getITerms]] - ($driver_term ne "NULL")}]
  if {[dict exists $left [$net getName]]} {
    set slew_now [format %.3f [lindex [dict get $left [$net getName]] 2]]
  } else {
    set slew_now met
    incr fixed
  }
  puts [format "%-44s %-26s %-26s %5d %5d %6.3f %6s" $net_name $driver_cell $driver_now $loads $loads_now $slew $slew_now]
}
puts "revb: $fixed of [dict size $offenders] offending nets fixed, [dict size $left] nets over the limit now"

# nets still over, as in the closure ECO: a larger driver, else a buffer after it
# (the trial on the database of run closure-eco-2 left bist_ctl[109] at 0.833 ns, 1,103 um from its register)
maa_upsize_slew_drivers $block $left revb
maa_buffer_slew_nets $block [maa_slew_offenders slow revb] revb
maa_slew_offenders slow revb

# setup, then hold
# Setup repair acts only where the transition repair cost setup. It removes no buffer, so that no net of revision A
# is merged, and sizes and swaps pins only (flow/eco_common.tcl, maa_open_repairs).
log_cmd repair_timing -setup -sequence "sizeup,swap" -verbose
# scan_in with the shift mode's input delay of 0 at the mean clock arrival, as in the closure ECO (flow/eco.tcl):
# sign-off found scan_in[5] to u_fit.e_q[15] 18 ps short at fast in the shift mode (run revb-probe)
maa_crossing_hold 1
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 [get_ports {scan_in[*]}]
repair_timing_helper -hold
# Transition once more after the timing repairs: the setup repair's larger loads and the hold buffers come after
# repair_design, and sign-off found nets at 0.80 to 0.95 ns at slow whose drivers the session had left alone (run
# closure-eco-3's B database: _057129_ from an a22oi_1 over 213 um, 0.84 ns). Hold is repaired again after it, since
# a larger driver shortens its paths.
log_cmd repair_design -slew_margin 20 -verbose
maa_upsize_slew_drivers $block [maa_slew_offenders slow revb] revb_late
maa_buffer_slew_nets $block [maa_slew_offenders slow revb] revb_late
repair_timing_helper -hold
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
maa_crossing_hold 0
set_case_analysis 0 [get_ports {scan_in[*]}]
foreach object $held {
  $object setDoNotTouch 0
}
dict for {name master} $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    revb_fail "the repairs changed the clock cell $name"
  }
}

maa_follow_diodes $block $diode_pairs $before revb

# hold buffers under 8% of the standard-cell area
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set cell_area 0
set hold_area 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![maa_counted $inst] || $master eq $diode_master} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight])}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
puts [format "revb: %d hold buffers, %.2f%% of the standard-cell area" $hold_count $hold_share]
if {$hold_share >= 8.0} {
  revb_fail [format "hold buffers take %.2f%% of the standard-cell area against 8%%" $hold_share]
}

# only new and resized cells move
maa_place_changed $block $before

# ECO size
# Added and resized cells must stay under 3% of revision A's counted cells, moved ones under 2%. A resized cell that
# also moved counts in both.
proc revb_changes {block before} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    if {![maa_counted $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend added $inst
      continue
    }
    lassign [dict get $before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      lappend resized $inst
    }
    if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $inst
    }
  }
  set removed 0
  dict for {name entry} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set base [dict size $before]
  set changed_share [expr {100.0 * ([llength $added] + [llength $resized]) / $base}]
  set moved_share [expr {100.0 * [llength $moved] / $base}]
  puts [format "revb: of %d cells, %d added, %d resized (%.2f%%), %d moved (%.2f%%), %d removed" $base \
    [llength $added] [llength $resized] $changed_share [llength $moved] $moved_share $removed]
  if {$changed_share >= 3.0} {
    revb_fail [format "%.2f%% of the cells added or resized against 3%%" $changed_share]
  }
  if {$moved_share >= 2.0} {
    revb_fail [format "%.2f%% of the cells moved against 2%%" $moved_share]
  }
  return [concat $added $resized $moved]
}
set changed [revb_changes $block $before]

# nets to route again (flow/eco_common.tcl)
maa_check_port_nets $block revb
set touched [maa_touched_nets $block $before $net_terms]
source $::env(MAA_ROOT)/flow/eco_route.tcl
set failure [maa_route_again $touched $::env(REPORTS_DIR)/6_0_revb_drc.rpt]
if {$failure ne ""} {
  revb_fail $failure
}

# Second pass: the ECO's own routes that the router took round a crowded channel
# On run closure-eco-3's B database, 11 nets that the ECO routed anew came out 1.5 to 3.5 times their length in
# revision A (_043768_ from 413 to 1,428 um behind an inv_2: 0.94 ns at slow; net29584 from 470 to 1,164 um behind a
# buf_1: 1.77 ns), and no net that the ECO left alone had grown. The routed nets that grew by more than 1.3 times, or
# that the ECO made, are read from this session's routed database (eco/grown_nets.py), and those of them that are
# detoured get repeaters along their new wires (flow/detour_repeaters.py); only those nets are routed again.
set routed_db $::env(RESULTS_DIR)/6_0_revb_routed.odb
set touched_file $::env(RESULTS_DIR)/revb_touched_nets.txt
set grown_file $::env(RESULTS_DIR)/revb_grown_nets.txt
orfs_write_db $routed_db
set file [open $touched_file w]
foreach name [dict keys $touched] {
  puts $file $name
}
close $file
file delete -force $grown_file
if {[catch {exec $::env(OPENROAD_EXE) -python -exit -no_init $::env(MAA_ROOT)/eco/grown_nets.py \
              $::env(RESULTS_DIR)/../trim/6_final.odb $routed_db $touched_file $grown_file 1.3 >@ stdout 2>@ stderr} \
       message] || ![file readable $grown_file]} {
  revb_fail "eco/grown_nets.py did not give the grown nets: $message"
}
set grown [dict create]
set file [open $grown_file]
foreach name [split [string trim [read $file]] \n] {
  if {$name ne ""} {
    dict set grown $name [list net]
  }
}
close $file
lassign [maa_snapshot $block] before_route net_terms_route
maa_open_repairs
set diode_pairs [maa_pair_diodes $block revb_route]
# Repeaters every 600 um as in the first pass, and each such net's driver at least size 4 of its family, since no
# repair follows: net29584's driver was a buf_1. Every 400 um was tried in run revb-from-trim and cost setup: six buf_8
# repeaters on net46277 (2,641 um routed for 815 um of half perimeter) put 1.1 ns into u_regs.index[0] to
# u_regs.bus_rdata[8], which missed by 0.331 ns at sign-off.
set repeaters [maa_repeat_detours $block $grown $routed_db revb_route 600]
puts "revb: $repeaters repeaters on the detoured nets of the first routing pass"
foreach entry $::maa_detours {
  set net [$block findNet [string map {\\/ /} [lindex $entry 0]]]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
    continue
  }
  set inst [$driver getInst]
  set cell [[$inst getMaster] getName]
  if {![regexp {^(sg13g2_.+_)([0-9]+)$} $cell -> family size] || $size >= 4 || [string match sg13g2_dlygate* $cell]} {
    continue
  }
  foreach candidate {4 6 8} {
    set master [[ord::get_db] findMaster $family$candidate]
    if {$master ne "NULL"} {
      $inst swapMaster $master
      puts "revb: [lindex $entry 0]: its driver [$inst getName] from $cell to [$master getName]"
      break
    }
  }
}
if {$repeaters > 0} {
  maa_follow_diodes $block $diode_pairs $before_route revb_route
  maa_place_changed $block $before_route
  maa_check_port_nets $block revb
  set touched [maa_touched_nets $block $before_route $net_terms_route]
  set failure [maa_route_again $touched $::env(REPORTS_DIR)/6_0_revb_drc.rpt]
  if {$failure ne ""} {
    revb_fail $failure
  }
} else {
  global_route -end_incremental
}

# the counts again, with the router's antenna diodes
revb_changes $block $before

# slack after the ECO, with the flow's estimates on the rerouted nets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
maa_slew_offenders slow revb

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
