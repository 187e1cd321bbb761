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

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach lib [lsort [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib]] {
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
# Test ports are left out, because functional mode holds them constant and they reach only the scan paths.
set at_port [dict create]
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(test_mode|scan_)} [get_name $port]]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![regexp {^scan_} [get_name $port]]} {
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
puts "insertion delay (ns), slow corner, placement parasitics"
puts [format "%-10s %-16s %9s %8s %8s %8s %8s" clock sinks count min mean max skew]
foreach row $rows {
  puts $row
}
