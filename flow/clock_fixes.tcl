# Corrections of the built clock trees, shared by the step after the tree (flow/post_cts.tcl) and the timing ECO on the
# routed database (flow/eco.tcl). Each procedure is a no-op on a tree that already meets its rule, so the ECO finds
# nothing left to do on a tree that the step after the tree has corrected.
# The caller has read the SDC with the tree flagged as built and estimated or read the parasitics.

proc maa_fail {message} {
  puts "clock_fixes: FAIL $message"
  exit 1
}

# the signal input and output pin names of a master, in that order
proc maa_in_out {master} {
  set pins {}
  foreach dir {INPUT OUTPUT} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $dir} {
        lappend pins [$mterm getName]
      }
    }
  }
  return $pins
}

# a buffer of MASTER at X Y in front of the input pins TERMS of NET; returns the new net
proc maa_buffer {block master net terms name x y} {
  lassign [maa_in_out $master] in out
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType [$net getSigType]
  [$buffer findITerm $in] connect $net
  [$buffer findITerm $out] connect $new_net
  foreach term $terms {
    $term disconnect
    $term connect $new_net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $new_net
}

# late rising arrival at a pin, in ns, or "" where no clock edge arrives
proc maa_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    maa_fail "no pin $pin_name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e9}]
}

# mean late arrival of CLOCK at the clock pins of its registers, macros left out
# A register whose clock pin sees no rising edge (a clock gate's enable held off by the mode's case analysis) is left
# out of the mean and counted in the log.
proc maa_mean_arrival {clock} {
  sta::find_timing_cmd 1
  set sum 0.0
  set count 0
  set unclocked 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set arrival [maa_arrival [get_full_name $pin]]
    if {$arrival eq ""} {
      incr unclocked
      continue
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    maa_fail "$clock clocks no registers"
  }
  puts [format "clock_fixes: %s mean arrival %.3f ns over %d registers, %d without an arriving edge left out" \
    $clock [expr {$sum / $count}] $count $unclocked]
  return [expr {$sum / $count}]
}

# Clock buffers over the fanout limit of 8: the tree builder drives up to 32 branches of a small gated tree from its
# first buffer (run first-pass: 17 such buffers). Their loads go behind buffers of the same kind, eight each, taken in
# order along x. Returns the number of buffers added.
proc maa_split_clock_buffers {block prefix} {
  set antenna [[ord::get_db] findMaster sg13g2_antennanp]
  set split 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    lassign [maa_in_out $master] in out
    set net [[$inst findITerm $out] getNet]
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getInst] ne $inst && [[$term getInst] getMaster] ne $antenna} {
        lassign [$term getAvgXY] ok x y
        lappend loads [list $x $y $term]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      set cx [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
      set cy [expr {round([::tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      maa_buffer $block $master $net [lmap load $group {lindex $load 2}] ${prefix}_split_$split $cx $cy
      incr split
    }
    puts "clock_fixes: [$inst getName] drove [llength $loads] loads, now [expr {([llength $loads] + 7) / 8}] buffers"
  }
  puts "clock_fixes: $split buffers added under clock buffers over the fanout limit"
  return $split
}

# the tree that a clock buffer belongs to, from the tree builder's names
proc maa_tree {name} {
  if {![regexp {^clkbuf_(leaf_)?[0-9_]+(.*)$} $name -> leaf tree]} {
    return ""
  }
  return $tree
}

# input loads of a net, antenna diodes left out
proc maa_loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT" &&
        [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}

# Registers hung on an upper net of the tree, far from its buffer: the tree builder leaves a few sinks on a level above
# the leaves, whose clock pins then see over 300 ps of slew (run first-pass: 351 ps on three pins). Each register over
# 200 um from its driver goes to the nearest leaf buffer of the same tree that drives fewer than eight loads.
# Returns the number of registers moved.
proc maa_move_far_sinks {block} {
  set leaves [dict create]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
      dict lappend leaves [maa_tree [$inst getName]] $inst
    }
  }
  set moved 0
  set far [expr {200 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    set term [$inst findITerm CLK]
    if {$term eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set source [[$driver getInst] getName]
    set tree [maa_tree $source]
    if {$tree eq "" || [string match clkbuf_leaf_* $source] || ![dict exists $leaves $tree]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) < $far} {
      continue
    }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $tree] {
      lassign [maa_in_out [$leaf getMaster]] in out
      set leaf_net [[$leaf findITerm $out] getNet]
      if {[maa_loads $leaf_net] >= 8} {
        continue
      }
      lassign [$leaf getLocation] lx ly
      set distance [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf_net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      maa_fail "no leaf of $tree with room for [$inst getName]"
    }
    $term disconnect
    $term connect $best
    incr moved
    puts [format "clock_fixes: %s moved from %s to %s, %.0f um away" [$inst getName] [$net getName] [$best getName] \
      [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
  }
  puts "clock_fixes: $moved registers moved to leaf buffers"
  return $moved
}

# The hclk tree made as late as core_clk's registers. In shift mode one clock drives both ports, and the hclk registers
# came about 3.1 ns ahead of the core_clk registers (run first-pass), which broke hold into the core and at the bus
# outputs. A chain of the core_clk tree's own delay buffer goes between the hclk port and its tree. The crossings
# between the two clocks in functional mode are bounded without clock latency, and the bus budgets count from the hclk
# registers' mean arrival, so neither moves. The chain is as long as the gap, in whole buffers, rounded to the
# nearest; a gap under half a buffer adds none. Returns the number of buffers added.
proc maa_match_hclk {block prefix} {
  set core_mean [maa_mean_arrival core_clk]
  set bus_mean [maa_mean_arrival hclk]
  set delay_inst ""
  foreach inst [$block getInsts] {
    if {[string match delaybuf_*_core_clk [$inst getName]]} {
      set delay_inst $inst
      break
    }
  }
  if {$delay_inst eq ""} {
    # without the tree builder's delay buffers, the first buffer of the core_clk tree is copied
    set delay_inst [$block findInst clkbuf_0_core_clk]
    if {$delay_inst eq "NULL"} {
      maa_fail "no delay buffer and no root buffer of the core_clk tree to copy"
    }
  }
  set delay_master [$delay_inst getMaster]
  lassign [maa_in_out $delay_master] delay_in delay_out
  sta::find_timing_cmd 1
  set at_out [maa_arrival [$delay_inst getName]/$delay_out]
  set at_in [maa_arrival [$delay_inst getName]/$delay_in]
  if {$at_out eq "" || $at_in eq ""} {
    maa_fail "no clock arrival at the buffer [$delay_inst getName]"
  }
  set step [expr {$at_out - $at_in}]
  if {$step <= 0.0} {
    maa_fail "the buffer [$delay_inst getName] shows no delay"
  }
  set chain [expr {int(round(($core_mean - $bus_mean) / $step))}]
  if {$chain < 0} {
    set chain 0
  }
  puts [format "clock_fixes: mean arrival core_clk %.3f ns, hclk %.3f ns; %d buffers of %s (%.3f ns) before the hclk tree" \
    $core_mean $bus_mean $chain [$delay_master getName] $step]
  if {$chain == 0} {
    return 0
  }
  set port_net [[$block findBTerm hclk] getNet]
  set box [lindex [[lindex [[$block findBTerm hclk] getBPins] 0] getBoxes] 0]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {[$box yMin] - 20 * [$block getDbUnitsPerMicron]}]
  set terms [lmap term [$port_net getITerms] {set term}]
  set net $port_net
  for {set n 0} {$n < $chain} {incr n} {
    set net [maa_buffer $block $delay_master $net $terms ${prefix}_hclk_delay_$n $px $py]
    set terms {}
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] eq "INPUT"} {
        lappend terms $term
      }
    }
  }
  return $chain
}

# Leaf nets of a clock brought to the latest one. The tree builder balances a small tree with gated branches coarsely:
# with buffers every 600 um, the hclk registers on the tree's own leaves came up to 0.97 ns ahead of those behind its
# clock gates (run clock-tree-trials), more than the port skew allows. Each round puts one more copy of the leaf's own
# buffer after the driver of every leaf net that is over 0.05 ns earlier than the latest leaf was at the start, until
# none is or 16 rounds have passed. Returns the number of buffers added.
proc maa_balance_leaves {block clock prefix} {
  set added 0
  set previous [dict create]
  for {set round 0} {$round < 16} {incr round} {
    set moved [dict create]
    sta::find_timing_cmd 1
    set sums [dict create]
    set counts [dict create]
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      set arrival [maa_arrival [get_full_name $pin]]
      if {$arrival eq ""} {
        continue
      }
      set name [[[$inst findITerm [file tail [get_full_name $pin]]] getNet] getName]
      dict incr counts $name
      if {![dict exists $sums $name]} {
        dict set sums $name 0.0
      }
      dict set sums $name [expr {[dict get $sums $name] + $arrival}]
    }
    if {![dict size $counts]} {
      maa_fail "$clock clocks no registers"
    }
    set latest 0.0
    dict for {name count} $counts {
      dict set sums $name [expr {[dict get $sums $name] / $count}]
      set latest [expr {max($latest, [dict get $sums $name])}]
    }
    if {$round == 0} {
      set target $latest
    }
    # A leaf that the last buffer moved by under 0.03 ns is left as it is, because more buffers would not move it.
    set early {}
    dict for {name mean} $sums {
      if {$target - $mean <= 0.05} {
        continue
      }
      if {[dict exists $previous $name] && $mean - [dict get $previous $name] < 0.03} {
        puts [format "clock_fixes: %s leaf %s left at %.3f ns" $clock $name $mean]
        continue
      }
      lappend early $name
    }
    puts [format "clock_fixes: %s round %d, leaves %.3f to %.3f ns, %d leaf nets early" $clock $round \
      [tcl::mathfunc::min {*}[dict values $sums]] $latest [llength $early]]
    if {![llength $early]} {
      break
    }
    foreach name $early {
      set net [$block findNet $name]
      set output [$net getFirstOutput]
      if {$output eq "NULL"} {
        maa_fail "leaf net $name of $clock has no driving cell"
      }
      set driver [$output getInst]
      # a clock gate's own leaf gets a buffer of the tree's leaf size instead of a copy of the gate
      set master [$driver getMaster]
      if {![string match sg13g2_buf_* [$master getName]]} {
        set master [[ord::get_db] findMaster sg13g2_buf_8]
      }
      set terms {}
      foreach term [$net getITerms] {
        if {[[$term getMTerm] getIoType] eq "INPUT"} {
          lappend terms $term
        }
      }
      lassign [$driver getLocation] x y
      set leaf [maa_buffer $block $master $net $terms ${prefix}_${clock}_balance_$added $x $y]
      dict set moved [$leaf getName] [dict get $sums $name]
      incr added
    }
    set previous $moved
    estimate_parasitics -placement
  }
  puts "clock_fixes: $added buffers added on the leaves of $clock"
  return $added
}

# Clock gates whose output net is slow for revision B. Revision B keeps A's clock tree frozen under a transition limit
# of 0.8 ns at slow (B's limits) where A's is 1.2 ns, so A's routed trees must already meet B's limit: a clock gate
# (sg13g2_slgcp_1, which has no larger size) that drives its gated tree's first buffer over a long route does not. In
# run measurement-repairs the gate _358940_ of the 39 u_regs.write_data registers drove clkbuf_0__178660_ over 1,247 um
# routed around a memory (419 um of half perimeter): 1.117 ns at slow, where the next gate read 0.508 ns. A gate
# whose output reads more than LIMIT at its loads moves onto a new short net into a sg13g2_buf_16, the kind of the
# trees' first buffers, placed at the gate, and the buffer drives the old net with its loads and diodes; the old net
# keeps its name and extracted network, so the new net is on the driver's side. Returns the number of buffers added.
proc maa_buffer_gate_outputs {block limit prefix} {
  set master [[ord::get_db] findMaster sg13g2_buf_16]
  if {$master eq "NULL"} {
    maa_fail "no sg13g2_buf_16 in the libraries"
  }
  lassign [maa_in_out $master] in out
  set count 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set driver [$inst findITerm GCLK]
    set net [$driver getNet]
    if {$net eq "NULL"} {
      continue
    }
    set worst 0.0
    set loads 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      incr loads
      set pin_name [[$term getInst] getName]/[[$term getMTerm] getName]
      set slew [get_property [get_pins $pin_name] slew_max]
      if {![string is double -strict $slew]} {
        maa_fail "no slew at $pin_name"
      }
      set worst [expr {max($worst, $slew)}]
    }
    if {$worst <= $limit} {
      continue
    }
    set name ${prefix}_gate_buffer_$count
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    if {$buffer eq "NULL" || $new_net eq "NULL"} {
      maa_fail "no buffer $name could be made on [$net getName]"
    }
    $new_net setSigType [$net getSigType]
    $driver disconnect
    $driver connect $new_net
    [$buffer findITerm $in] connect $new_net
    [$buffer findITerm $out] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    incr count
    puts [format "clock_fixes: %s between %s and clock net %s (%.3f ns at its %d loads, limit %.3f)" \
      $name [$inst getName] [$net getName] $worst $loads $limit]
  }
  puts "clock_fixes: $count of $gates clock gate outputs buffered"
  return $count
}
