# Cells that an ECO added, resized or moved, against the database it started from (MAA_BASE_DB, MAA_ECO_DB)

set check eco_counts
source [file join [file dirname [info script]] database.tcl]

# Only instances with a signal pin are counted: standard cells, tie cells, antenna diodes and macros. Fill and decap
# carry no signal, and the ECO removes the fill and places it again after routing, so their names and places say
# nothing about the change.
proc instances {variable} {
  set found [dict create]
  foreach inst [[read_block $variable] getInsts] {
    if {[has_signal [$inst getMaster]]} {
      dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $found
}

set before [instances MAA_BASE_DB]
set after [instances MAA_ECO_DB]
set base [dict size $before]
if {!$base} {
  refuse "$::env(MAA_BASE_DB) has no cell with a signal pin"
}

# changes
# A resized cell counts as resized, whether or not it also moved.
set added 0
set resized 0
set moved 0
dict for {name now} $after {
  if {![dict exists $before $name]} {
    incr added
    continue
  }
  set was [dict get $before $name]
  if {[lindex $was 0] ne [lindex $now 0]} {
    incr resized
  } elseif {$was ne $now} {
    incr moved
  }
}
set removed 0
dict for {name was} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}

set changed [expr {$added + $resized}]
set changed_pct [expr {100.0 * $changed / $base}]
set moved_pct [expr {100.0 * $moved / $base}]
puts "base [file tail $::env(MAA_BASE_DB)]: $base cells with a signal pin"
puts "eco  [file tail $::env(MAA_ECO_DB)]: [dict size $after] cells with a signal pin"
puts [format "%-10s %8s %8s" change cells "% of base"]
puts [format "%-10s %8d %8.3f" added $added [expr {100.0 * $added / $base}]]
puts [format "%-10s %8d %8.3f" resized $resized [expr {100.0 * $resized / $base}]]
puts [format "%-10s %8d %8.3f" moved $moved $moved_pct]
puts [format "%-10s %8d %8.3f" removed $removed [expr {100.0 * $removed / $base}]]

set figures [format "added or resized %d (%.3f%%, at most 3%%), moved %d (%.3f%%, at most 2%%) of %d cells" \
  $changed $changed_pct $moved $moved_pct $base]
if {$changed_pct > 3.0 || $moved_pct > 2.0} {
  refuse $figures
}
puts "eco_counts: PASS $figures"
