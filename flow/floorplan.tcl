# Macro placement from the core outline

global site_width row_height core_x0 core_y0 dbu
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# spacing between macros and to the core edge, and the ring channel
set spacing 10.0
set channel 200.0

# find the macros by instance name
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_(ring|burst|survivor)(_|\\?\[)([0-9])} $name -> kind -> index]} {
    dict set macros $kind$index $inst
  } elseif {[regexp {u_(reference|trace)} $name -> kind]} {
    dict set macros $kind $inst
  } else {
    utl::error FLW 901 "macro $name has no place in the floorplan"
  }
}
foreach key {ring0 ring1 ring2 ring3 burst0 burst1 reference survivor0 survivor1 trace} {
  if {![dict exists $macros $key]} {
    utl::error FLW 902 "macro $key is missing from the netlist"
  }
}

# Place one macro with its lower-left corner at (x, y) in microns. The corner is moved away from the edge it was
# measured from onto the site grid, so that every spacing stays at least as computed.
proc place_at {inst x y orient} {
  global site_width row_height core_x0 core_y0 dbu
  set x [expr {$core_x0 + ceil(($x - $core_x0) / $site_width - 1e-6) * $site_width}]
  set y [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-40s %-6s %9.2f %9.2f" [$inst getName] $orient $x $y]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc right_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getBBox] xMax] / double($dbu)}]
}

proc top_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getBBox] yMax] / double($dbu)}]
}

proc bottom_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[[$inst getBBox] yMin] / double($dbu)}]
}

# ring columns
# The rings stand turned, so a ring is as wide as its macro is high. Column 1 faces east and column 2 west, each ring
# against the south or north core edge, which leaves the largest gap at mid-height.
lassign [size_of [dict get $macros ring0]] ring_length ring_depth
set gap [expr {$core_y1 - $core_y0 - 2 * $spacing - 2 * $ring_length}]
if {$gap < $spacing} {
  utl::error FLW 903 [format "core height %.1f um leaves %.1f um between the rings" [expr {$core_y1 - $core_y0}] $gap]
}
set north_ring_y [expr {$core_y1 - $spacing - $ring_length - $row_height}]
place_at [dict get $macros ring1] [expr {$core_x0 + $spacing}] [expr {$core_y0 + $spacing}] R90
place_at [dict get $macros ring0] [expr {$core_x0 + $spacing}] $north_ring_y R90
set column_2 [expr {[right_of [dict get $macros ring1]] + $channel}]
place_at [dict get $macros ring2] $column_2 [expr {$core_y0 + $spacing}] R270
place_at [dict get $macros ring3] $column_2 $north_ring_y R270
set strip_x [expr {[right_of [dict get $macros ring2]] + $spacing}]
puts [format "floorplan: gap between the rings %.1f um" [expr {[bottom_of [dict get $macros ring0]] - [top_of [dict get $macros ring1]]}]]

# south strip, pins north
set x $strip_x
foreach key {burst0 burst1} {
  place_at [dict get $macros $key] $x [expr {$core_y0 + $spacing}] MX
  set x [expr {[right_of [dict get $macros $key]] + $spacing}]
}

# north strip, pins south
lassign [size_of [dict get $macros reference]] reference_width reference_height
lassign [size_of [dict get $macros survivor1]] survivor_width survivor_height
lassign [size_of [dict get $macros trace]] trace_length trace_depth
set strip_end [expr {$strip_x + $reference_width + 2 * $survivor_width + 3 * $spacing}]
set survivor_fits [expr {$strip_end <= $core_x1 - $spacing}]
set north_keys {reference survivor0}
if {$survivor_fits} {
  lappend north_keys survivor1
}
set x $strip_x
foreach key $north_keys {
  lassign [size_of [dict get $macros $key]] width height
  place_at [dict get $macros $key] $x [expr {$core_y1 - $spacing - $height - $row_height}] R0
  set x [expr {[right_of [dict get $macros $key]] + $spacing}]
}

# east edge, pins west
# If the north strip is too short for the second survivor macro, that macro stands turned on the east edge above the
# trace FIFO, and the result pins move to the south-east corner.
set east_x [expr {$core_x1 - $spacing - $trace_depth - $site_width}]
set middle [expr {($core_y0 + $core_y1) / 2}]
if {$survivor_fits} {
  place_at [dict get $macros trace] $east_x [expr {$middle - $trace_length / 2}] R270
} else {
  set survivor_x [expr {$core_x1 - $spacing - $survivor_height - $site_width}]
  set survivor_y [expr {$core_y1 - $spacing - $survivor_width - $row_height}]
  place_at [dict get $macros survivor1] $survivor_x $survivor_y R270
  set trace_y [expr {min($middle - $trace_length / 2, $survivor_y - $spacing - $trace_length - $row_height)}]
  place_at [dict get $macros trace] $east_x $trace_y R270
}
puts "floorplan: north strip [expr {$survivor_fits ? {holds both survivor macros} : {too short, second survivor macro on the east edge}}]"

# keep-outs
# A hard blockage covers each macro and its spacing, so that no cell lands in a 10 um gap that no row could reach.
foreach key [dict keys $macros] {
  set box [[dict get $macros $key] getBBox]
  set margin [expr {round($spacing * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  odb::dbBox_create [dict get $macros $key] $margin $margin $margin $margin
}

source $::env(MAA_ROOT)/flow/pins.tcl
