# Hold buffers' share of the standard-cell area of a database (MAA_DB), against MAA_HOLD_BAR percent

set check hold_share
source [file join [file dirname [info script]] database.tcl]

if {![info exists ::env(MAA_HOLD_BAR)] || ![string is double -strict $::env(MAA_HOLD_BAR)]} {
  refuse "no bar in MAA_HOLD_BAR (percent of standard-cell area)"
}
set bar $::env(MAA_HOLD_BAR)
set block [read_block MAA_DB]
set dbu [$block getDefUnits]

# standard-cell area
# Macros are left out, and so are fill, decap and tap cells, which have no signal pin. This is the cell area that
# sign-off reports.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {![has_signal $master]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  # repair_timing -hold names its cells hold41637 and so on, after the module's path (u_fit.u_reference/hold41637).
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters $name
  }
}
if {$cell_area <= 0} {
  refuse "[file tail $::env(MAA_DB)] has no standard cell"
}

puts "[file tail $::env(MAA_DB)]: standard cells [format %.1f $cell_area] um2"
puts [format "%-24s %8s" "hold buffer" count]
dict for {name count} $hold_masters {
  puts [format "%-24s %8d" $name $count]
}
set share [expr {100.0 * $hold_area / $cell_area}]
set figures [format "%d hold buffers, %.1f um2, %.3f%% of standard-cell area (under %g%%)" $hold_count $hold_area \
  $share $bar]
if {$share >= $bar} {
  refuse $figures
}
puts "hold_share: PASS $figures"
