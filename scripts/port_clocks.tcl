# Clock insertion delay at the port registers of a database after the clock tree (MAA_DB)

set root [file dirname [file dirname [file normalize [info script]]]]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
}

proc refuse {message} {
  puts "port_clocks: FAIL $message"
  exit 1
}

if {![info exists ::env(MAA_DB)] || ![file readable $::env(MAA_DB)]} {
  refuse "no readable database in MAA_DB"
}
set database $::env(MAA_DB)
read_db $database
set block [ord::get_db_block]

# utilization
# Fillers and decaps carry no signal and are left out, so that the figure stays comparable from placement to the
# final database.
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set signal_free [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $signal_free $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    dict set signal_free $name [expr {$signals == 0}]
  }
  if {[dict get $signal_free $name]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# corner
# One corner a session, as sign-off times them, so that a tree and a delay chain can be compared corner by corner.
set corner slow
if {[info exists ::env(MAA_CORNER)]} {
  set corner $::env(MAA_CORNER)
}
set corners {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
if {![dict exists $corners $corner]} {
  refuse "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_corner macro_corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
set macro_libs [lsort [glob -nocomplain $kit/sg13g2_sram/lib/RM_IHPSG13_*_$macro_corner.lib]]
if {![llength $macro_libs]} {
  refuse "no memory views at $macro_corner"
}
foreach lib $macro_libs {
  read_liberty $lib
}

# clock trees
# The SDC propagates every clock once the tree is flagged as built, so that alone proves nothing. A clock port whose
# net still reaches registers, clock gates or macros directly has no tree, and its latencies would be those of one
# huge net.
set ::clock_tree_built 1
set sdc $root/constraints/func.sdc
if {[info exists ::env(MAA_SDC)]} {
  set sdc $::env(MAA_SDC)
}
read_sdc $sdc
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![get_property $clock is_propagated]} {
    refuse "$name is an ideal clock"
  }
  foreach port [get_property $clock sources] {
    set net [[$block findBTerm [get_name $port]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {![regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    if {$direct} {
      refuse "$name is ideal in [file tail $database]: its port drives $direct sinks directly, so no tree is built"
    }
  }
  lappend clocks $name
}
source $platform/setRC.tcl
estimate_parasitics -placement

# registers and their clocks
# A macro has several clock pins, so macros are kept by pin and registers by instance.
set clock_pin [dict create]
set clock_of [dict create]
set macro_pins [dict create]
foreach clock $clocks {
  dict set macro_pins $clock {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      dict lappend macro_pins $clock $pin
      continue
    }
    set name [get_full_name $inst]
    dict set clock_pin $name $pin
    dict set clock_of $name $clock
  }
}

# port registers
# Test ports are left out in functional mode, because it holds them constant and they reach only the scan paths. In
# shift mode scan_en blocks every functional input of the flops, so there only the scan ports count.
set shift [expr {[file tail $sdc] eq "shift.sdc"}]
set at_port [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[regexp {^(test_mode|scan_)} [get_name $port]] == !$shift} {
    continue
  }
  if {!$shift || [regexp {^scan_in} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {[regexp {^scan_} [get_name $port]] == $shift} {
    lappend data_outputs $port
  }
}
foreach port $data_inputs {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pin $name]} {
      dict set at_port $name 1
    }
  }
}
foreach port $data_outputs {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[$pin instance] eq "NULL"} {
      continue
    }
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_pin $name]} {
      dict set at_port $name 1
    }
  }
}

# insertion delay
# Taken midway between the early and the late arrival of the rising edge, which is how the port budgets of the SDC
# find their reference register.
sta::find_timing_cmd 1
proc insertion {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {([$early arrival] + [$late arrival]) / 2.0 * 1e9}]
}

proc figures {label pins} {
  set delays {}
  foreach pin $pins {
    set delay [insertion $pin]
    if {$delay eq ""} {
      refuse "[get_full_name $pin] has no clock arrival"
    }
    lappend delays $delay
  }
  set count [llength $delays]
  set low [tcl::mathfunc::min {*}$delays]
  set high [tcl::mathfunc::max {*}$delays]
  set mean [expr {[tcl::mathop::+ {*}$delays] / $count}]
  return [format "%-10s %-16s %9d %8.3f %8.3f %8.3f %8.3f" [lindex $label 0] [lindex $label 1] $count $low $mean \
    $high [expr {$high - $low}]]
}

set rows {}
foreach clock $clocks {
  set ports {}
  set registers {}
  dict for {name owner} $clock_of {
    if {$owner ne $clock} {
      continue
    }
    set pin [dict get $clock_pin $name]
    lappend registers $pin
    if {[dict exists $at_port $name]} {
      lappend ports $pin
    }
  }
  if {![llength $ports]} {
    refuse "$clock has no registers at the ports"
  }
  lappend rows [figures [list $clock "port registers"] $ports]
  lappend rows [figures [list $clock "all registers"] $registers]
  if {[llength [dict get $macro_pins $clock]]} {
    lappend rows [figures [list $clock "macro pins"] [dict get $macro_pins $clock]]
  }
}

puts ""
puts "[file tail $database]: core utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%\
  (standard cells [format %.3f [expr {$cell_area / 1e6}]] mm2, macros [format %.3f [expr {$macro_area / 1e6}]] mm2,\
  core [format %.3f [expr {$core_area / 1e6}]] mm2)"
puts "insertion delay (ns), $corner corner, [file tail $sdc], placement parasitics"
puts [format "%-10s %-16s %9s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach row $rows {
  puts $row
}

# clocks of the worst setup paths into registers
# Launch and capture latency from the expanded path reports, and the reconvergence credit for the tree that the two
# share.
set paths_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] port_clocks_[pid].txt]
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 20 \
  -sort_by_slack -format full_clock_expanded -digits 3 > $paths_file
set channel [open $paths_file]
set text [read $channel]
close $channel
file delete $paths_file
set blocks [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 19]
if {![llength $blocks]} {
  refuse "no setup path reported"
}
puts ""
puts "worst setup paths, $corner corner: clock latency at launch and capture (ns), reconvergence credit (ns)"
puts [format "%8s %8s %8s %8s  %s" slack launch capture credit endpoint]
set starts {}
foreach match $blocks {
  lappend starts [lindex $match 0]
}
set after [lindex [regexp -all -inline -indices {Startpoint: } $text] [llength $starts]]
lappend starts [expr {$after eq "" ? [string length $text] : [lindex $after 0]}]
set credits {}
for {set index 0} {$index < [llength $starts] - 1} {incr index} {
  set block [string range $text [lindex $starts $index] [expr {[lindex $starts [expr {$index + 1}]] - 1}]]
  if {![regexp {Startpoint: (\S+)} $block -> start] || ![regexp {Endpoint: (\S+)} $block -> end] ||
      ![regexp {\n\s*(-?[0-9.]+)\s+slack} $block -> slack]} {
    refuse "unparsed path report for path [expr {$index + 1}]"
  }
  set credit ""
  regexp {\n\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $block -> credit
  # Each latency is the arrival at the register's clock pin less its clock edge.
  set launch ""
  set capture ""
  set launch_edge ""
  set edge ""
  foreach line [split $block "\n"] {
    if {$launch_edge eq "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> launch_edge]} {
      continue
    }
    if {$edge eq "" && $launch ne "" && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> edge]} {
      continue
    }
    if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)/\S+ \(} $line -> time pin]} {
      if {$launch eq "" && $pin eq $start} {
        set launch [format %.3f [expr {$time - $launch_edge}]]
      } elseif {$edge ne "" && $capture eq "" && $pin eq $end} {
        set capture [expr {$time - $edge}]
      }
    }
  }
  # A port at either end has no clock pin there.
  if {$launch eq "" || $capture eq ""} {
    puts [format "%8.3f %8s %8s %8s  %s" $slack [expr {$launch eq "" ? "port" : $launch}] \
      [expr {$capture eq "" ? "port" : [format %.3f $capture]}] - $end]
    continue
  }
  if {$credit eq ""} {
    refuse "no reconvergence line in the path to $end"
  }
  lappend credits $credit
  puts [format "%8.3f %8.3f %8.3f %8.3f  %s" $slack $launch $capture $credit $end]
}
if {![llength $credits]} {
  refuse "no register-to-register path among the worst setup paths"
}
puts [format "mean reconvergence credit over %d paths: %.3f ns" [llength $credits] \
  [expr {[tcl::mathop::+ {*}$credits] / [llength $credits]}]]
