# Useful skew at the leaves of the clock trees, for the timing ECO on the routed database (flow/eco.tcl)
#
# At global routing of run clock-tree the worst setup paths end at registers behind clock gates whose leaves come up
# to 0.7 ns ahead of the ungated registers that launch into them (u_fit.regen_word: capture clock 3.17 ns, launch
# 3.63 ns, slack -0.55 ns), while the paths that the same registers launch keep 6 to 7 ns of slack. The tree builder
# balances gated against ungated branches only coarsely, and the data paths there are already sized up, so a later
# clock at those leaves is the repair at the cause.
#
# Each leaf net of a clock tree that drives a register with a setup miss gets copies of its own leaf buffer in front
# of the leaf buffer's input. It gets as much delay as its worst register needs plus NEED_MARGIN, and no more than
# the worst slack of the paths that its registers launch minus KEEP_MARGIN. A leaf is left alone where it drives a
# macro, a clock gate or any other cell than registers, antenna diodes and the tree builder's dummy loads. Its port
# registers (reached from a data input or reaching an output, as the port budgets and the shift-mode port skew count
# them) move to a copy of the leaf buffer on the leaf's own input net, ahead of the delay, and keep their clock.
# Rounds repeat, since a later leaf gives the leaves before it more room.
# Hold is repaired afterwards by the caller.
#
# The caller has read the SDC with the tree flagged as built and the parasitics, and sourced flow/clock_fixes.tcl.
# Returns the number of buffers added.

# the slack of a pin's worst path, in ns, or "" where no constrained path passes it
proc maa_pin_slack {pin_name} {
  set pins [get_pins -quiet $pin_name]
  if {![llength $pins]} {
    return ""
  }
  set slack [get_property $pins slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
    return ""
  }
  return $slack
}

# Port registers are searched with test_mode and scan_in free: in the shift mode test_mode is 1, which opens other
# paths to the ports than the functional mode's 0, and scan_in reaches the chains' first registers. The functional
# mode's case analysis alone found 184 port registers on the routed database of run closure-eco-2, where sign-off's
# shift-mode port skew counts 3,099, among them u_regs.bus_error, which the useful skew had then clocked 1.217 ns
# after the mean; with both free the search finds 3,126, that one among them.
proc maa_port_registers {} {
  unset_case_analysis [get_ports test_mode]
  unset_case_analysis [get_ports {scan_in[*]}]
  set names [dict create]
  foreach port [all_inputs -no_clocks] {
    if {[regexp {^(test_mode|scan_en)} [get_name $port]]} {
      continue
    }
    foreach pin [get_fanout -from $port -endpoints_only -flat] {
      if {[$pin instance] ne "NULL"} {
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -flat] {
      if {[$pin instance] ne "NULL"} {
        dict set names [get_full_name [$pin instance]] 1
      }
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports {scan_in[*]}]
  return $names
}

proc maa_useful_skew {block prefix {need_margin 0.05} {keep_margin 0.25} {rounds 6} {max_chain 8}} {
  set port_regs [maa_port_registers]
  puts "useful_skew: [dict size $port_regs] port registers kept out"
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    sta::find_timing_cmd 1
    # failing setup endpoints, by register
    sta::redirect_string_begin
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -format end -digits 4
    set text [sta::redirect_string_end]
    set need [dict create]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s+(?:\(\S+\)\s+)?[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)} $line -> pin_name slack]} {
        continue
      }
      # the report's names are unescaped, and sta::find_pin takes them as they are
      set pin [sta::find_pin $pin_name]
      if {$pin eq "NULL" || [$pin instance] eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL" ||
          [dict exists $port_regs [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm CLK] getNet]
      set amount [expr {-$slack + $need_margin}]
      if {![dict exists $need [$net getName]] || [dict get $need [$net getName]] < $amount} {
        dict set need [$net getName] $amount
      }
    }
    set changed 0
    set table {}
    dict for {net_name amount} $need {
      set net [$block findNet $net_name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        lappend table [list $net_name $amount "" "" "driver is no clock buffer"]
        continue
      }
      # room: the worst slack of the paths that the leaf's registers launch
      set room ""
      set reason ""
      set kept {}
      set delayed 0
      foreach term [$net getITerms] {
        if {$term eq $driver} {
          continue
        }
        set inst [$term getInst]
        set master [$inst getMaster]
        # antenna diodes, and the tree builder's dummy loads that trim a leaf's delay
        if {[$master getName] eq "sg13g2_antennanp" || [string match clkload* [$inst getName]]} {
          continue
        }
        if {[$master isBlock]} {
          set reason "drives a macro"
          break
        }
        if {[[$term getMTerm] getName] ne "CLK" || [string match *lgcp* [$master getName]]} {
          set reason "drives [$inst getName] ([$master getName]/[[$term getMTerm] getName])"
          break
        }
        if {[dict exists $port_regs [$inst getName]]} {
          lappend kept $term
          continue
        }
        incr delayed
        set q [maa_pin_slack [$inst getName]/Q]
        if {$q ne "" && ($room eq "" || $q < $room)} {
          set room $q
        }
      }
      if {$reason eq "" && $delayed == 0} {
        set reason "only port registers"
      }
      if {$reason ne ""} {
        lappend table [list $net_name $amount $room "" $reason]
        continue
      }
      if {$room eq ""} {
        set room 1e3
      }
      # the leaf buffer's own delay is the step
      set leaf [$driver getInst]
      set master [$leaf getMaster]
      lassign [maa_in_out $master] in out
      set step [expr {[maa_arrival [$leaf getName]/$out] - [maa_arrival [$leaf getName]/$in]}]
      # whole buffers: enough for the need where the room allows, else as many as the room takes
      set chain [expr {min(int(ceil($amount / $step)), $max_chain)}]
      while {$chain > 0 && $chain * $step > $room - $keep_margin} {
        incr chain -1
      }
      if {$chain <= 0} {
        lappend table [list $net_name $amount $room 0 "no room"]
        continue
      }
      lassign [$leaf getLocation] x y
      set input [$leaf findITerm $in]
      set in_net [$input getNet]
      if {[llength $kept]} {
        maa_buffer $block $master $in_net $kept ${prefix}_skew_keep_$added $x $y
        incr added
      }
      for {set n 0} {$n < $chain} {incr n} {
        set in_net [maa_buffer $block $master $in_net [list $input] ${prefix}_skew_$added $x $y]
        incr added
      }
      incr changed
      lappend table [list $net_name $amount $room $chain [format "%d x %.3f ns, %d port registers kept" $chain $step \
        [llength $kept]]]
    }
    puts "useful_skew: round $round, [dict size $need] leaf nets with setup misses, $changed delayed"
    puts [format "%-44s %8s %8s %6s %s" "leaf net" need room chain note]
    foreach row $table {
      lassign $row net_name amount room chain note
      set room_text [expr {$room eq "" ? "-" : [format %.3f $room]}]
      puts [format "%-44s %8.3f %8s %6s %s" $net_name $amount $room_text $chain $note]
    }
    if {$changed == 0} {
      break
    }
  }
  puts "useful_skew: $added buffers added"
  return $added
}
