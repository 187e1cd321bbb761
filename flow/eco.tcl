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

proc eco_in_out {master} {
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
proc eco_buffer {block master net terms name x y} {
  lassign [eco_in_out $master] in out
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

# Clock buffers over the fanout limit of 8: the tree builder drives up to 32 branches of a small gated tree from its
# first buffer. Their loads go behind buffers of the same kind, eight each, taken in order along x.
set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  lassign [eco_in_out $master] in out
  set net [[$inst findITerm $out] getNet]
  set loads {}
  foreach term [$net getITerms] {
    if {[$term getInst] ne $inst && [[$term getInst] getMaster] ne [[ord::get_db] findMaster sg13g2_antennanp]} {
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
    eco_buffer $block $master $net [lmap load $group {lindex $load 2}] eco_split_$split $cx $cy
    incr split
  }
  puts "eco: [$inst getName] drove [llength $loads] loads, now [expr {([llength $loads] + 7) / 8}] buffers"
}

# Registers hung on an upper net of the tree, far from its buffer: the tree builder left a few sinks on a level above
# the leaves, whose clock pins then see over 300 ps of slew. Each goes to the nearest leaf buffer of the same tree that
# drives fewer than eight loads.
proc eco_tree {name} {
  if {![regexp {^clkbuf_(leaf_)?[0-9_]+(.*)$} $name -> leaf tree]} {
    return ""
  }
  return $tree
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_* [$inst getName]]} {
    dict lappend leaves [eco_tree [$inst getName]] $inst
  }
}
proc eco_loads {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT" &&
        [[[$term getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      incr count
    }
  }
  return $count
}
set moved_sinks 0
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
  set tree [eco_tree $source]
  if {$tree eq "" || [string match clkbuf_leaf_* $source]} {
    continue
  }
  if {![dict exists $leaves $tree]} {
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
    lassign [eco_in_out [$leaf getMaster]] in out
    set leaf_net [[$leaf findITerm $out] getNet]
    if {[eco_loads $leaf_net] >= 8} {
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
    eco_fail "no leaf of $tree with room for [$inst getName]"
  }
  $term disconnect
  $term connect $best
  incr moved_sinks
  puts [format "eco: %s moved from %s to %s, %.0f um away" [$inst getName] [$net getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# The hclk tree made as late as core_clk's registers. In shift mode one clock drives both ports, and the hclk registers,
# about 3.4 ns ahead of the core_clk registers, break hold into them and at the bus outputs. A chain of the tree's own
# delay buffer goes between the hclk port and its tree; the crossings between the two clocks in functional mode are
# bounded without clock latency, and the bus budgets count from the hclk registers' mean arrival, so neither moves.
set core_mean [mean_clock_arrival core_clk slow]
set bus_mean [mean_clock_arrival hclk slow]
set delay_master ""
foreach inst [$block getInsts] {
  if {[string match delaybuf_*_core_clk [$inst getName]]} {
    set delay_master [$inst getMaster]
    set delay_inst $inst
    break
  }
}
if {$delay_master eq ""} {
  eco_fail "no delay buffer of the core_clk tree to copy"
}
proc eco_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} {
    eco_fail "no pin $pin_name"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e9}]
}
lassign [eco_in_out $delay_master] delay_in delay_out
set step [expr {[eco_arrival [$delay_inst getName]/$delay_out] - [eco_arrival [$delay_inst getName]/$delay_in]}]
if {$step <= 0.0} {
  eco_fail "the delay buffer [$delay_inst getName] shows no delay"
}
set chain [expr {int(floor(($core_mean - $bus_mean) / $step))}]
puts [format "eco: mean arrival core_clk %.3f ns, hclk %.3f ns; %d buffers of %.3f ns before the hclk tree" \
  $core_mean $bus_mean $chain $step]
set port_net [[$block findBTerm hclk] getNet]
set box [lindex [[lindex [[$block findBTerm hclk] getBPins] 0] getBoxes] 0]
set px [expr {([$box xMin] + [$box xMax]) / 2}]
set py [expr {[$box yMin] - 20 * [$block getDbUnitsPerMicron]}]
set terms [lmap term [$port_net getITerms] {set term}]
set net $port_net
for {set n 0} {$n < $chain} {incr n} {
  set net [eco_buffer $block $delay_master $net $terms eco_hclk_delay_$n $px $py]
  set terms {}
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getIoType] eq "INPUT"} {
      lappend terms $term
    }
  }
}
puts [format "eco: mean arrival hclk now %.3f ns" [mean_clock_arrival hclk slow]]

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
set rewired 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: $added cells added, $changed resized or moved, $removed removed; $rewired nets to route again"
global_route -end_incremental

# the router's settings of the flow's detailed routing step
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
log_cmd detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
if {[check_antennas]} {
  eco_fail "antenna violations remain after $rounds rounds of repair"
}
if {![design_is_routed]} {
  eco_fail "nets are left unrouted"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
