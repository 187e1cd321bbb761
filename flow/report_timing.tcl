# Setup timing of the placed maa at the slow corner, with the worst endpoints and their units

read_db $::env(MAA_PLACED)
foreach lib [glob $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_sdc $::env(MAA_ROOT)/constraints/func.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}

# The unit is the first level of the flattened instance name.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z0-9_]+)} $name -> unit]} {
    return $unit
  }
  return top
}

puts "\nworst endpoints"
puts [format "%-4s %9s  %-10s %-10s %s" rank slack end_unit start_unit "endpoint <- startpoint"]
set rank 0
set worst [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $worst 0 29] {
  set end_pin [get_property $path endpoint]
  set start_pin [get_property $path startpoint]
  puts [format "%-4d %9.3f  %-10s %-10s %s <- %s" [incr rank] [get_property $path slack] [unit_of $end_pin] \
    [unit_of $start_pin] [get_full_name $end_pin] [get_full_name $start_pin]]
}

# worst slack of each unit, over the worst path to each endpoint
set unit_slack [dict create]
set unit_count [dict create]
set unit_path [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0.0] {
  set unit [unit_of [get_property $path endpoint]]
  set slack [get_property $path slack]
  dict incr unit_count $unit
  if {![dict exists $unit_slack $unit] || $slack < [dict get $unit_slack $unit]} {
    dict set unit_slack $unit $slack
    dict set unit_path $unit "[get_full_name [get_property $path endpoint]] <- [get_full_name [get_property $path startpoint]]"
  }
}
puts "\nfailing endpoints by unit"
foreach unit [lsort [dict keys $unit_slack]] {
  puts [format "%-18s worst %8.3f  endpoints %6d  %s" $unit [dict get $unit_slack $unit] [dict get $unit_count $unit] \
    [dict get $unit_path $unit]]
}

# test controls and resets
# A tree is followed from its port through buffers and inverters to the cells that use it.
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

puts "\ntest control and reset slews"
puts [format "%-20s %7s %8s %10s" tree loads buffers "slew (ns)"]
set block [ord::get_db_block]
foreach port {scan_en test_mode core_rst_n hresetn} {
  set nets [list [[$block findBTerm $port] getNet]]
  set buffers 0
  set loads {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
          incr buffers
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend loads [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
        }
      }
    }
    set nets $next
  }
  puts [format "%-20s %7d %8d %10.3f" $port [llength $loads] $buffers [worst_slew $loads]]
}
set reset_pins [get_pins */RESET_B]
puts [format "%-20s %7d %8s %10.3f" "flop RESET_B pins" [llength $reset_pins] "" [worst_slew $reset_pins]]

# cells and area
set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
puts [format "\nstandard cells %d, area %.0f um2" $cells $area]
