# Shared tie cells
# Every flop of the kit has a reset pin, so each register without a reset holds that pin with a tie cell. The stock
# repair gives every load a tie cell of its own (about 13,000 of them), so we give each tie cell up to eight loads
# instead, the kit's fanout limit. Loads are taken in name order, which keeps one tie net inside one register bank.
set block [ord::get_db_block]
set tie_loads 8
set ties_added 0
foreach {master_name pin_name} [concat $::env(TIEHI_CELL_AND_PORT) $::env(TIELO_CELL_AND_PORT)] {
  set master [[ord::get_db] findMaster $master_name]
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $master} {
      lappend ties $inst
    }
  }
  foreach tie $ties {
    set net [[$tie findITerm $pin_name] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {[$term getInst] ne $tie} {
        lappend loads [list [[$term getInst] getName] $term]
      }
    }
    set loads [lsort -index 0 $loads]
    set kept [expr {$tie_loads - [llength [$net getBTerms]]}]
    for {set first $kept} {$first < [llength $loads]} {incr first $tie_loads} {
      set name tie_[$tie getName]_$ties_added
      set new_tie [odb::dbInst_create $block $master $name]
      set new_net [odb::dbNet_create $block ${name}_net]
      [$new_tie findITerm $pin_name] connect $new_net
      foreach load [lrange $loads $first [expr {$first + $tie_loads - 1}]] {
        set term [lindex $load 1]
        $term disconnect
        $term connect $new_net
      }
      incr ties_added
    }
  }
}
puts "ties: $ties_added tie cells added, at most $tie_loads loads each"
