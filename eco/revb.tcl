# Revision B: hold and transition ECO on the routed revision A database

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(RESULTS_DIR)/../eco/6_final.odb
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
# MAA_REVB_SPEF is a folder with one SPEF file per corner, named after it: a sign-off run's parasitics folder
# (slow_1p08V_125C.spef and so on), or by default the flow's own extraction (flow/views.tcl, maa_slow.spef and so on),
# which make revb runs ahead of this script. The extraction cannot run here, because extract_parasitics drops the
# router's patches from the database that it reads, and this session writes the database back. Sign-off writes
# flat names with slashes under the divider |, so each file's own divider is set while it is read.
if {![info exists ::env(MAA_REVB_SPEF)] || $::env(MAA_REVB_SPEF) eq ""} {
  revb_fail "MAA_REVB_SPEF names no parasitics folder"
}
foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain -directory $::env(MAA_REVB_SPEF) *${corner}*.spef]
  if {[llength $spef] != 1} {
    revb_fail "no single parasitics file for corner $corner in $::env(MAA_REVB_SPEF)"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} [lindex $spef 0]] 1]
  sta::set_path_divider $divider
  log_cmd read_spef -corner $corner [lindex $spef 0]
  sta::set_path_divider /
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

# nets over the transition limit
# For each net, the worst load slew at the corner, the driver, its loads and its length (routed, or else the pins'
# half perimeter, marked hpwl). "driver" means the driver's own pin is over the limit, "wire" that only loads are.
proc revb_slew_offenders {corner} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $corner -digits 3 -no_line_splits
  set text [sta::redirect_string_end]
  set worst [dict create]
  set over [dict create]
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      continue
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set net_name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $worst $net_name] || [lindex [dict get $worst $net_name] 0] < $slew} {
      dict set worst $net_name [list $slew $name]
    }
    dict lappend over $net_name $name
  }
  puts "revb: [dict size $worst] nets over the transition limit at $corner"
  puts [format "%-44s %-26s %-44s %5s %8s %6s %-6s" net "driver cell" "driver pin" loads length slew cause]
  dict for {net_name entry} $worst {
    lassign $entry slew pin_name
    set net [$block findNet $net_name]
    set driver_term [$net getFirstOutput]
    if {$driver_term ne "NULL"} {
      set driver_cell [[[$driver_term getInst] getMaster] getName]
      set driver_pin [$driver_term getName]
    } else {
      set driver_cell port
      set driver_pin [lindex [lmap term [$net getBTerms] {$term getName}] 0]
    }
    set loads [expr {[llength [$net getITerms]] - ($driver_term ne "NULL")}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set length [format %.0f [expr {[$wire getLength] / double($dbu)}]]
    } else {
      set box [$net getTermBBox]
      set length [format %.0fhpwl [expr {([$box dx] + [$box dy]) / double($dbu)}]]
    }
    set cause [expr {$driver_pin in [dict get $over $net_name] ? "driver" : "wire"}]
    puts [format "%-44s %-26s %-44s %5d %8s %6.3f %-6s" $net_name $driver_cell $driver_pin $loads $length $slew $cause]
    dict set found $net_name [list $driver_cell $loads $slew $driver_pin]
  }
  return $found
}
# scan_in is held at 0 in the functional mode, which would hide its wires from repair_design. They run from the
# south edge to the chains' first flops, and sign-off judges their slew in the shift mode.
unset_case_analysis [get_ports {scan_in[*]}]
set offenders [revb_slew_offenders slow]

# cells as they stand before the ECO
# Fill and tap cells are counted neither as changes nor in the base. They carry no function, every ECO removes the
# fill and places it whole again, and in the base the fill's tens of thousands of cells would shrink every share.
# The kit has no tap cells, but a tap is physical only in the same way.
remove_fillers
proc revb_counted {inst} {
  return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}]
}
set before [dict create]
foreach inst [$block getInsts] {
  if {[revb_counted $inst]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set net_terms [dict create]
foreach net [$block getNets] {
  dict set net_terms [$net getName] [llength [$net getITerms]]
}

# antenna diodes and their pins
# Each antenna diode is paired with the pin that it stands beside (the nearest other pin of its net), and follows
# that pin to its new net after the repairs. A buffer at the driver end of a memory's long output net would otherwise
# leave the diodes at the far gates on the memory's short net, and that net as long as before.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pairs {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $diode_master} {
    continue
  }
  set diode_term [$inst findITerm A]
  set net [$diode_term getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach term [$net getITerms] {
    if {[[$term getInst] getMaster] eq $diode_master} {
      continue
    }
    lassign [$term getAvgXY] ok tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $term
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    lappend diode_pairs $diode_term $best
  }
}
puts "revb: [expr {[llength $diode_pairs] / 2}] antenna diodes paired with their pins"

log_cmd global_route -start_incremental
# The nets that the repairs change are estimated from their incremental global routes, and every other net keeps
# its extracted parasitics. Without a source the resizer gives new nets no wire at all (EST-0027).
est::set_parasitics_src global_routing

# tie cells beside their far loads
# repair_design leaves constant nets alone, but sign-off judges their slew as well. The netlist step shares a tie
# cell among eight loads, which can lie millimetres apart. On a tie net over the limit, the load nearest the
# tie keeps it, and every other load gets a tie cell of its own beside it.
set ties 0
dict for {net_name entry} $offenders {
  set net [$block findNet $net_name]
  set driver [$net getFirstOutput]
  if {![string match sg13g2_tie* [lindex $entry 0]]} {
    continue
  }
  set master [[$driver getInst] getMaster]
  lassign [[$driver getInst] getLocation] tx ty
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      lappend loads [list [expr {abs($x - $tx) + abs($y - $ty)}] $term]
    }
  }
  foreach load [lrange [lsort -integer -index 0 $loads] 1 end] {
    set term [lindex $load 1]
    set tie [odb::dbInst_create $block $master revb_tie_$ties]
    set tie_net [odb::dbNet_create $block revb_tie_${ties}_net]
    [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
    $term disconnect
    $term connect $tie_net
    $tie setLocation {*}[[$term getInst] getLocation]
    $tie setPlacementStatus PLACED
    incr ties
  }
}
puts "revb: $ties tie cells added beside far loads"

# transition repair
# repair_design resizes the driver where that suffices, and otherwise buffers the net along its route, splitting
# its loads. A margin of 10% is kept, because every repaired net is routed again and extracted afresh at sign-off.
log_cmd repair_design -slew_margin 10 -verbose
puts "revb: after repair_design"
set left [revb_slew_offenders slow]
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

# setup, then hold
# Setup repair acts only where the transition repair cost setup. It removes no buffer, so that no net of revision A
# is merged.
log_cmd repair_timing -setup -skip_buffer_removal -verbose
repair_timing_helper -hold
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

# antenna diodes
set reconnected 0
foreach {diode_term pin} $diode_pairs {
  set net [$pin getNet]
  if {$net ne "NULL" && $net ne [$diode_term getNet]} {
    $diode_term disconnect
    $diode_term connect $net
    incr reconnected
  }
}
set added_diodes 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] || ![revb_counted $inst] || [$inst getMaster] eq $diode_master} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
      set diode [odb::dbInst_create $block $diode_master revb_macro_diode_$added_diodes]
      [$diode findITerm A] connect $net
      $diode setLocation {*}[$inst getLocation]
      $diode setPlacementStatus PLACED
      incr added_diodes
    }
  }
}
puts "revb: $reconnected antenna diodes follow their pins to new nets, $added_diodes added at new gates on memory outputs"

# hold buffers under 8% of the standard-cell area
set cell_area 0
set hold_area 0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![revb_counted $inst] || $master eq $diode_master} {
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
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ECO size
# Added and resized cells must stay under 3% of revision A's counted cells, moved ones under 2%. A resized cell that
# also moved counts in both.
proc revb_changes {block before} {
  set added {}
  set resized {}
  set moved {}
  foreach inst [$block getInsts] {
    if {![revb_counted $inst]} {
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

# nets to route again
# A net loses its wires where a cell on it is new, resized or moved, and where its pins changed in number (a buffer
# that took some of its loads, a diode that followed its pin).
set touched [dict create]
foreach inst $changed {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $net_terms $name] ||
      [dict get $net_terms $name] != [llength [$net getITerms]])} {
    dict set touched $name $net
  }
}
source $::env(MAA_ROOT)/flow/eco_route.tcl
set failure [maa_route_again $touched $::env(REPORTS_DIR)/6_0_revb_drc.rpt]
if {$failure ne ""} {
  revb_fail $failure
}

# the counts again, with the router's antenna diodes
revb_changes $block $before

# slack after the ECO, with the flow's estimates on the rerouted nets
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
revb_slew_offenders slow

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
