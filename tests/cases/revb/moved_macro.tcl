# Bad input for macros_unchanged: the placed maa (MAA_PLACED) with the trace FIFO 20 um further north, written to
# MAA_BAD_DB

set database [odb::dbDatabase_create]
odb::read_db $database $::env(MAA_PLACED)
set block [[$database getChip] getBlock]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x32_c2_bm_bist"} {
    set fifo $inst
  }
}
set status [$fifo getPlacementStatus]
lassign [$fifo getLocation] x y
$fifo setPlacementStatus PLACED
$fifo setLocation $x [expr {$y + 20 * [$block getDefUnits]}]
$fifo setPlacementStatus $status
puts "moved [$fifo getName] 20 um north"
odb::write_db $database $::env(MAA_BAD_DB)
