# Steps shared by the timing ECO of revision A (flow/eco.tcl) and the revision B ECO (eco/revb.tcl), both on a routed
# database. Procedures that can fail return the reason, or an empty string.

# Clock-tree buffers and nets named after a net of a flattened module keep an escaped divider in the database
# ("clkbuf_0_u_capture.u_ring_1\/_071_"), while sign-off's parasitics name them with a plain slash, as they name
# the hold buffers and tie cells ("tie_u_capture.u_ring_3/_156__1542"). Read under either divider, one of the two
# kinds is then not found (STA-1648, STA-1650) and its nets keep partial parasitics: 518 names of the memories' gated
# clock trees in the routed database of run closure-eco. Each such name loses its escape here, ahead of reading the
# parasitics; a name that would then clash with another stops the session. Returns the count, or fails.
proc maa_plain_names {block tag} {
  set count 0
  foreach kind {Insts Nets} find {findInst findNet} {
    foreach object [$block get$kind] {
      set name [$object getName]
      if {[string first "\\/" $name] < 0} {
        continue
      }
      set plain [string map [list "\\/" "/"] $name]
      if {[$block $find $plain] ne "NULL"} {
        puts "$tag: FAIL $name cannot take the plain name $plain, which is taken"
        exit 1
      }
      $object rename $plain
      incr count
    }
  }
  puts "$tag: $count names with an escaped divider given a plain slash"
  return $count
}

# parasitics of a sign-off run, one SPEF file per corner named after it (slow_1p08V_125C.spef and so on), or the
# flow's own extraction (flow/views.tcl: maa_slow.spef and so on). Sign-off writes flat names with slashes under the
# divider |, so each file's own divider is set while it is read.
proc maa_read_spef_folder {folder corners} {
  if {$folder eq "" || ![file isdirectory $folder]} {
    return "no parasitics folder '$folder'"
  }
  foreach corner $corners {
    set spef [glob -nocomplain -directory $folder *${corner}*.spef]
    if {[llength $spef] != 1} {
      return "no single parasitics file for corner $corner in $folder"
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} [lindex $spef 0]] 1]
    sta::set_path_divider $divider
    log_cmd read_spef -corner $corner [lindex $spef 0]
    sta::set_path_divider /
  }
  return ""
}

# Nets over the transition limit at CORNER: for each net, the worst load slew, the driver, its loads and its length
# (routed, or else the pins' half perimeter, marked hpwl). "driver" means the driver's own pin is over the limit,
# "wire" that only loads are. Returns a dict of net name to {driver cell, loads, slew, driver pin}.
proc maa_slew_offenders {corner tag} {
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
    # A port is a pin of the top instance, whose net the timer does not give: its net is the port's own (scan_out[0]
    # behind an output buffer 2.5 mm from its pin, 0.855 ns at slow in B's sign-off of run revb-signoff, was dropped
    # here). A pin that can't be found, or has no net, stops the session, since its net would go unrepaired.
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      puts "$tag: FAIL $name is over the transition limit but is not a pin of the design"
      exit 1
    }
    if {[$pin is_top_level_port]} {
      set term [$block findBTerm $name]
      set db_net [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    } else {
      set net [$pin net]
      set db_net [expr {$net eq "NULL" ? "NULL" : [sta::sta_to_db_net $net]}]
    }
    if {$db_net eq "NULL"} {
      puts "$tag: FAIL $name is over the transition limit but its net is not found"
      exit 1
    }
    set net_name [$db_net getName]
    if {![dict exists $worst $net_name] || [lindex [dict get $worst $net_name] 0] < $slew} {
      dict set worst $net_name [list $slew $name]
    }
    dict lappend over $net_name $name
  }
  puts "$tag: [dict size $worst] nets over the transition limit at $corner"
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
    # a routed net's length where the database gives it as a number, else the pins' half perimeter
    set wire [$net getWire]
    set routed ""
    if {$wire ne "NULL"} {
      set routed [$wire getLength]
    }
    if {[string is double -strict $routed]} {
      set length [format %.0f [expr {$routed / double($dbu)}]]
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

# Tie cells beside their far loads. repair_design leaves constant nets alone, but sign-off judges their slew as well.
# The netlist step shares a tie cell among eight loads, which can lie millimetres apart. On a tie net among OFFENDERS,
# the load nearest the tie keeps it, and every other load gets a tie cell of its own beside it. Returns the number
# of tie cells added.
proc maa_split_ties {block offenders prefix} {
  set ties 0
  dict for {net_name entry} $offenders {
    if {![string match sg13g2_tie* [lindex $entry 0]]} {
      continue
    }
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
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
      set tie [odb::dbInst_create $block $master ${prefix}_tie_$ties]
      set tie_net [odb::dbNet_create $block ${prefix}_tie_${ties}_net]
      [$tie findITerm [[$driver getMTerm] getName]] connect $tie_net
      $term disconnect
      $term connect $tie_net
      $tie setLocation {*}[[$term getInst] getLocation]
      $tie setPlacementStatus PLACED
      incr ties
    }
  }
  puts "$prefix: $ties tie cells added beside far loads"
  return $ties
}

# Antenna diodes and their pins. Each antenna diode is paired with the pin that it stands beside (the nearest other
# pin of its net), and follows that pin to its new net after the repairs (maa_follow_diodes). A buffer at the driver
# end of a memory's long output net would otherwise leave the diodes at the far gates on the memory's short net, and
# that net as long as before. Returns the pairs as a flat list of diode pin and pin.
proc maa_pair_diodes {block prefix} {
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
  puts "$prefix: [expr {[llength $diode_pairs] / 2}] antenna diodes paired with their pins"
  return $diode_pairs
}

# The diodes follow their pins to new nets, and every new gate on a memory's output gets a diode of its own, as the
# flow gives the memories' loads before global routing (flow/macro_antenna.tcl). BEFORE holds the names of the cells
# before the repairs. Returns the number of diodes that moved and that were added.
proc maa_follow_diodes {block diode_pairs before prefix} {
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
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
    set master [$inst getMaster]
    if {[dict exists $before [$inst getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP} ||
        $master eq $diode_master} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {![$term isInputSignal] || $net eq "NULL"} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]} {
        set diode [odb::dbInst_create $block $diode_master ${prefix}_macro_diode_$added_diodes]
        [$diode findITerm A] connect $net
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        incr added_diodes
      }
    }
  }
  puts "$prefix: $reconnected antenna diodes follow their pins to new nets, $added_diodes added at new gates on memory outputs"
  return [list $reconnected $added_diodes]
}

# Detailed placement in which only new and resized cells move: every cell that BEFORE knows with the same master is
# locked around it.
proc maa_place_changed {block before} {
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
}

# Fill and tap cells carry no function and are placed whole again after every ECO: they are no change, and the ECO
# counts leave them out.
proc maa_counted {inst} {
  return [expr {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}}]
}

# The counted cells as they stand (name to master, location and orientation) and the nets' pin counts, taken after
# the fill is removed. Returns the two dicts.
proc maa_snapshot {block} {
  set before [dict create]
  foreach inst [$block getInsts] {
    if {[maa_counted $inst]} {
      dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set net_terms [dict create]
  foreach net [$block getNets] {
    dict set net_terms [$net getName] [llength [$net getITerms]]
  }
  return [list $before $net_terms]
}

# Opens the incremental global route for the script's edits and the resizer's repairs, right after the snapshot; it
# stays open until the touched nets are routed again (flow/eco_route.tcl), so that the global router knows every net
# that the ECO makes or changes. In run closure-eco the script's own edits (useful skew, ties) came before it opened,
# and their new nets were left without global routes and unrouted. Every net keeps its extracted parasitics until a
# repair changes it; the resizer then estimates it from its Steiner tree with the flow's wire terms. Without a source
# the resizer gives new nets no wire at all (EST-0027). With global routes as the source it rebuilds nets from the
# routes read with the database, which reach only some pins on a routed block (RSZ-0074, seen on a small routed
# design), so the setup repair also leaves out the moves that rebuffer a net. Edits in a session whose parasitics
# were estimated rather than read stop the next repair (EST-0104), which the ECO sessions, reading SPEF, do not meet.
proc maa_open_repairs {} {
  log_cmd global_route -start_incremental
  est::set_parasitics_src placement
}

# The nets to route again: every net on a new, resized or moved cell, and every net whose pins changed in number (a
# buffer that took some of its loads, a diode that followed its pin). Returns a dict of net name to net.
proc maa_touched_nets {block before net_terms} {
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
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
  return $touched
}

# A buffer at each port that switches and meets logic directly. Sign-off wants a buffer or pad at every such port
# (run closure-eco, flow's database: scan_in[0] to [7], whose inputs the flow's port buffering skips under case
# analysis, and scan_out[1], [5] and [6], which share their net with the last register of their chain). An output
# driven by a buffer passes there even where the port's net also feeds the core (scan_out[0], [2], [4], [7]), and is
# left alone. A delay cell that the hold repair put at a port counts as its buffer, and a port tied to a constant does
# not switch. The buffer stands inside the core, level with the port's pin. Returns the number added.
# Every net that bears a port's name must be that port's net: the netlist that sign-off writes takes a net and a port
# of one name as one signal. Fails the session otherwise. Seen failing on the first ECO database of run
# closure-eco-2, whose port buffers had moved scan_out[0], [2], [4] and [7] off their nets.
proc maa_check_port_nets {block tag} {
  set bad {}
  foreach bterm [$block getBTerms] {
    set named [$block findNet [$bterm getName]]
    if {$named ne "NULL" && $named ne [$bterm getNet]} {
      lappend bad [$bterm getName]
    }
  }
  if {[llength $bad]} {
    puts "$tag: FAIL nets named like the ports [join $bad {, }] are not those ports' nets"
    exit 1
  }
  puts "$tag: every net named like a port is that port's net"
}

# Drivers of the nets still over the transition limit after repair_design take the next larger size of their own
# family, whatever its footprint (repair_design keeps to the footprint here). In the session of run closure-eco-2
# three nets were left, two of them driven by a nand2b_1 and an a22oi_1 into a single load 120 to 130 um away
# (1.35 ns at slow). A delay cell, a port or a cell of the largest size is left as it is. Returns the number resized.
proc maa_upsize_slew_drivers {block offenders prefix} {
  set resized 0
  dict for {net_name entry} $offenders {
    lassign $entry driver_cell loads slew driver_pin
    if {$driver_cell eq "port" || [string match sg13g2_dlygate* $driver_cell] ||
        ![regexp {^(sg13g2_.+_)([0-9]+)$} $driver_cell -> family size]} {
      puts "$prefix: $net_name: driver $driver_cell left as it is"
      continue
    }
    set bigger ""
    foreach candidate {2 3 4 6 8 12 16} {
      if {$candidate > $size && [set master [[ord::get_db] findMaster $family$candidate]] ne "NULL"} {
        set bigger $master
        break
      }
    }
    set inst [[$block findITerm $driver_pin] getInst]
    if {$bigger eq "" || [$inst isDoNotTouch]} {
      puts "$prefix: $net_name: no larger $family cell for [$inst getName]"
      continue
    }
    $inst swapMaster $bigger
    incr resized
    puts "$prefix: $net_name: [$inst getName] from $driver_cell to [$bigger getName]"
  }
  return $resized
}

# A buffer right after the driver of each net that is still over the transition limit once its driver has been
# sized up as far as its family goes; it takes all the net's loads. In run closure-eco-2 two such nets were left: an
# a22oi_1, which has no larger size, 1.34 ns at slow, and a delay cell driving a memory data pin 185 um away (0.85 ns
# against the pin's 0.595 ns at slow). The buffer is placed at the driver's pin, not at its cell's origin, which for
# a memory output lies hundreds of um away, and is legalized with the other changed cells. Returns the number of
# buffers.
proc maa_buffer_slew_nets {block offenders prefix} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  dict for {net_name entry} $offenders {
    lassign $entry driver_cell loads slew driver_pin
    if {$driver_cell eq "port"} {
      puts "$prefix: $net_name: driven by a port, left as it is"
      continue
    }
    set driver [$block findITerm $driver_pin]
    set net [$driver getNet]
    set terms {}
    foreach term [$net getITerms] {
      if {$term ne $driver} {
        lappend terms $term
      }
    }
    lassign [$driver getAvgXY] ok x y
    if {!$ok} {
      puts "$prefix: FAIL no place for $driver_pin"
      exit 1
    }
    maa_buffer $block $master $net $terms ${prefix}_slew_buffer_$added $x $y
    incr added
    puts "$prefix: $net_name: a buffer after [$driver getName] for its [llength $terms] loads"
  }
  return $added
}

# Repeaters on the detoured nets among OFFENDERS, from the wires in DATABASE (flow/detour_repeaters.py). Neither
# repair_design nor a larger driver mends these nets, because the session estimates them from their pins: in run
# closure-eco-2 u_regs.bus_rdata[27]'s net was routed 2,937 um for 631 um of half perimeter, 0.554 pF against an
# estimate of 0.127 pF, and stayed at 1.525 ns at slow after its driver was sized up and the net routed again.
proc maa_repeat_detours {block offenders database prefix {step 600}} {
  set nets_file $::env(RESULTS_DIR)/${prefix}_detour_nets.txt
  set points_file $::env(RESULTS_DIR)/${prefix}_detours.tcl
  file delete -force $points_file
  set file [open $nets_file w]
  dict for {net_name entry} $offenders {
    if {[lindex $entry 0] ne "port"} {
      puts $file $net_name
    }
  }
  close $file
  if {![info exists ::env(OPENROAD_EXE)]} {
    puts "$prefix: FAIL OPENROAD_EXE is not set, so the detoured nets can't be read"
    exit 1
  }
  if {[catch {exec $::env(OPENROAD_EXE) -python -exit -no_init $::env(MAA_ROOT)/flow/detour_repeaters.py \
                $database $nets_file $points_file $step >@ stdout 2>@ stderr} message] ||
      ![file readable $points_file]} {
    puts "$prefix: FAIL flow/detour_repeaters.py did not give the detoured nets: $message"
    exit 1
  }
  source $points_file
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set added 0
  foreach entry $::maa_detours {
    lassign $entry net_name length hpwl points loads
    set net [$block findNet [string map {\\/ /} $net_name]]
    if {$net eq "NULL"} {
      puts "$prefix: FAIL the detoured net $net_name is not in the session"
      exit 1
    }
    set far {}
    foreach load $loads {
      lassign $load inst_name mterm index
      set inst [$block findInst [string map {\\/ /} $inst_name]]
      set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $mterm]}]
      if {$term eq "NULL" || [$term getNet] ne $net} {
        puts "$prefix: FAIL $inst_name/$mterm is not a load of $net_name in the session"
        exit 1
      }
      lappend far [list $term $index]
    }
    set current $net
    set k 0
    foreach point $points {
      incr k
      set moving {}
      foreach pair $far {
        if {[lindex $pair 1] >= $k} {
          lappend moving [lindex $pair 0]
        }
      }
      lassign $point x y
      set current [maa_buffer $block $master $current $moving ${prefix}_detour_$added $x $y]
      incr added
    }
    puts "$prefix: $net_name, $length um routed against $hpwl um of half perimeter: [llength $points] repeaters\
      for [llength $far] loads"
  }
  return $added
}

# Hold across core_clk and hclk, for the hold repair. The functional SDC takes hold off the paths between the two
# asynchronous clocks, but in the shift mode both clock ports carry the one scan clock, so those paths are same-edge
# paths whose hold sign-off checks there, and the ECO session reads only the functional SDC. With the two hold
# exceptions unset, the session times those paths at zero offset as the shift mode does: on the first ECO database of
# run closure-eco-2 it gave u_ahb.bus_req to u_regs.u_request_sync.meta -0.1905 ns and u_regs.write_data[24] -0.0086
# ns at the fast corner, sign-off's shift-mode figures to the picosecond. ON 1 unsets them, 0 sets them again.
proc maa_crossing_hold {on} {
  foreach {from to} {core_clk hclk hclk core_clk} {
    if {$on} {
      unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
    } else {
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# Hold uncertainty at the registers whose clock the ECO has delayed. Their clock now runs through the ECO's own
# buffers (named by PATTERNS: eco_skew_*, eco_far_clock_*) on nets that the session can only estimate, and the routed
# nets came out slower: in run closure-eco-2 a register behind eco_far_clock_23 was clocked 0.37 ns after the upper
# tree net at the fast corner, and missed hold by 0.136 ns at sign-off where the session had left 0.05 ns; with
# 0.15 ns more uncertainty, one behind eco_far_clock_25 still missed by 0.042 ns, 0.242 ns short of the session's
# figure. Returns the register clock pins below those buffers (through buffers, inverters and clock gates), to which
# the caller gives more hold uncertainty for the hold repair.
proc maa_eco_clock_pins {block patterns} {
  set front {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend front $inst
        break
      }
    }
  }
  set seen [dict create]
  set registers [dict create]
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
          continue
        }
        foreach term [[$out getNet] getITerms] {
          set load [$term getInst]
          if {![$term isInputSignal] || [dict exists $seen [$load getName]]} {
            continue
          }
          dict set seen [$load getName] 1
          if {[[$load getMaster] isSequential]} {
            dict set registers [$load getName] 1
          } elseif {[[$load getMaster] getName] ne "sg13g2_antennanp"} {
            lappend next $load
          }
        }
      }
    }
    set front $next
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc maa_is_buffer {inst} {
  set cell [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $cell] || [string match sg13g2_dlygate* $cell]}]
}

proc maa_buffer_ports {block prefix} {
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  lassign [maa_in_out $master] buffer_in buffer_out
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [get_clocks -quiet [$bterm getName]] ne ""} {
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set name ${prefix}_port_buffer_$added
    if {[$bterm getIoType] eq "INPUT"} {
      set loads {}
      set logic 0
      foreach term [$net getITerms] {
        lappend loads $term
        if {[[[$term getInst] getMaster] getName] ne "sg13g2_antennanp" && ![maa_is_buffer [$term getInst]]} {
          incr logic
        }
      }
      if {$logic == 0} {
        continue
      }
      maa_buffer $block $master $net $loads $name $x $y
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        continue
      }
      if {[maa_is_buffer [$driver getInst]] && [llength [$net getBTerms]] == 1} {
        continue
      }
      # The port keeps its net, whose name is often the port's own, and the driver and the core's loads move to a
      # new net. Moved the other way, a net named like the port but cut from it is one signal with the port in the
      # netlist that sign-off writes: in a trial that made a loop through the buffer and a second driver on the port.
      set buffer [odb::dbInst_create $block $master $name]
      set inner [odb::dbNet_create $block ${name}_net]
      $inner setSigType [$net getSigType]
      foreach term [$net getITerms] {
        $term disconnect
        $term connect $inner
      }
      [$buffer findITerm $buffer_in] connect $inner
      [$buffer findITerm $buffer_out] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      continue
    }
    incr added
    puts "$prefix: [$bterm getName] given a buffer"
  }
  puts "$prefix: $added ports given a buffer"
  return $added
}

# Register clock pins with a slow transition: a leaf net can reach a register far from the rest of its cluster
# (run closure-eco: 998 ps at typical on u_ahb.bus_wdata[8], 45 pins over the 150 ps of the clock rules). On each
# leaf net, the registers whose clock pin transition at the slow corner is over LIMIT ns (the clock rules' 150 ps at
# typical, taken at the slow corner, where transitions are longer) are grouped by place (within
# 100 um of the group's first register), and each group gets a copy of the leaf buffer at its centre. Returns the
# number of buffers added.
proc maa_buffer_far_clock_sinks {block prefix {limit 0.15}} {
  sta::find_timing_cmd 1
  set dbu [$block getDbUnitsPerMicron]
  set slow [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} {
      continue
    }
    set term [$inst findITerm [file tail [get_full_name $pin]]]
    set net [$term getNet]
    dict lappend slow [$net getName] [list $term $slew]
  }
  set added 0
  dict for {net_name entries} $slow {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set master [[$driver getInst] getMaster]
    set groups {}
    foreach entry $entries {
      set term [lindex $entry 0]
      lassign [$term getAvgXY] ok x y
      set placed 0
      for {set g 0} {$g < [llength $groups]} {incr g} {
        lassign [lindex $groups $g] gx gy terms
        if {abs($x - $gx) + abs($y - $gy) <= 100 * $dbu} {
          lset groups $g [list $gx $gy [concat $terms [list $term]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $term]]
      }
    }
    foreach group $groups {
      set terms [lindex $group 2]
      set cx 0
      set cy 0
      foreach term $terms {
        lassign [$term getAvgXY] ok x y
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
      }
      set cx [expr {round($cx / double([llength $terms]))}]
      set cy [expr {round($cy / double([llength $terms]))}]
      maa_buffer $block $master $net $terms ${prefix}_far_clock_$added $cx $cy
      incr added
    }
    puts [format "%s: %s: %d registers over %.3f ns at the clock pin, %d buffers" $prefix $net_name \
      [llength $entries] $limit [llength $groups]]
  }
  puts "$prefix: $added buffers before far registers on clock leaves"
  return $added
}

# The hclk delay chain shortened where hclk's registers come later than core_clk's. The step after the tree matched
# hclk to core_clk on the flow's wire estimates; with sign-off's extraction the core_clk tree is faster (run
# closure-eco: mean arrival at slow core_clk 2.901 ns, hclk 3.451 ns), and in shift mode, where one clock drives both
# trees, the late hclk registers miss hold on data from the core (-0.376 ns at slow, u_regs.bus_rdata[4] to
# u_ahb.hrdata[4]). Whole buffers are taken from the port end of the chain, as many as the gap holds, rounded to
# the nearest. Returns the number removed.
proc maa_trim_hclk {block prefix} {
  set core_mean [maa_mean_arrival core_clk]
  set bus_mean [maa_mean_arrival hclk]
  set port_net [[$block findBTerm hclk] getNet]
  set removed 0
  while 1 {
    set first ""
    foreach term [$port_net getITerms] {
      if {[string match *_hclk_delay_* [[$term getInst] getName]]} {
        set first [$term getInst]
      }
    }
    if {$first eq ""} {
      break
    }
    lassign [maa_in_out [$first getMaster]] in out
    set step [expr {[maa_arrival [$first getName]/$out] - [maa_arrival [$first getName]/$in]}]
    if {$bus_mean - $core_mean < 0.5 * $step} {
      break
    }
    set out_net [[$first findITerm $out] getNet]
    foreach term [$out_net getITerms] {
      if {$term ne [$first findITerm $out]} {
        $term disconnect
        $term connect $port_net
      }
    }
    odb::dbInst_destroy $first
    odb::dbNet_destroy $out_net
    set bus_mean [expr {$bus_mean - $step}]
    incr removed
  }
  puts [format "%s: %d buffers taken from the hclk delay chain; core_clk mean %.3f ns, hclk mean now about %.3f ns" \
    $prefix $removed $core_mean $bus_mean]
  return $removed
}
