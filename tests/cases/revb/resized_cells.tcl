# Bad input for eco_counts: the placed maa (MAA_PLACED) with 4% of its cells one size up, written to MAA_BAD_DB

set database [odb::dbDatabase_create]
odb::read_db $database $::env(MAA_PLACED)
set block [[$database getChip] getBlock]

set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^sg13g2_\w+_1$} [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
set wanted [expr {int(ceil(0.04 * [llength [$block getInsts]]))}]

# same function and pins, the next drive strength
set resized 0
foreach inst $cells {
  set larger [$database findMaster [regsub {_1$} [[$inst getMaster] getName] _2]]
  if {$larger ne "NULL" && [$inst swapMaster $larger]} {
    incr resized
  }
  if {$resized >= $wanted} {
    break
  }
}
puts "resized $resized of [llength [$block getInsts]] instances"
odb::write_db $database $::env(MAA_BAD_DB)
