# Macros of an ECO database (MAA_ECO_DB) against the database it started from (MAA_BASE_DB)

set check macros_unchanged
source [file join [file dirname [info script]] database.tcl]

# {instance {master x y orientation status}} of every macro, in microns
proc macros {variable} {
  set block [read_block $variable]
  set dbu [$block getDefUnits]
  set found [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lassign [$inst getLocation] x y
      dict set found [$inst getName] [list [$master getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $found
}

set before [macros MAA_BASE_DB]
set after [macros MAA_ECO_DB]
if {![dict size $before]} {
  refuse "$::env(MAA_BASE_DB) has no macro"
}

set changes {}
set changed [dict create]
dict for {name was} $before {
  if {![dict exists $after $name]} {
    lappend changes "$name removed"
    continue
  }
  set now [dict get $after $name]
  lassign $was master x y orient status
  lassign $now new_master new_x new_y new_orient new_status
  if {$new_master ne $master} {
    lappend changes "$name is $new_master, was $master"
  }
  if {$new_x != $x || $new_y != $y || $new_orient ne $orient} {
    lappend changes "$name is at $new_x $new_y $new_orient, was at $x $y $orient"
  }
  if {$new_status ne $status} {
    lappend changes "$name is $new_status, was $status"
  }
}
dict for {name now} $after {
  if {![dict exists $before $name]} {
    lappend changes "$name added ([lindex $now 0])"
  }
}

foreach change $changes {
  puts "macros_unchanged: $change"
  dict set changed [lindex $change 0] 1
}
if {[llength $changes]} {
  refuse "[dict size $changed] of the [dict size $before] macros of [file tail $::env(MAA_BASE_DB)] differ or are added"
}
puts "macros_unchanged: PASS [dict size $before] macros, each with its master, place, orientation and status"
