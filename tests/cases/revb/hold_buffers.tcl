# Bad input for hold_share: the placed maa (MAA_PLACED) with hold-named delay cells on 9% of its standard-cell area,
# written to MAA_BAD_DB

set database [odb::dbDatabase_create]
odb::read_db $database $::env(MAA_PLACED)
set block [[$database getChip] getBlock]
set dbu [$block getDefUnits]

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}

# The cells stay unplaced and unconnected, because the check goes by name and area alone.
set delay [$database findMaster sg13g2_dlygate4sd3_1]
set delay_area [expr {double([$delay getWidth]) * [$delay getHeight] / $dbu / $dbu}]
set count [expr {int(ceil(0.09 * $cell_area / 0.91 / $delay_area))}]
for {set i 1} {$i <= $count} {incr i} {
  odb::dbInst_create $block $delay hold$i
}
puts "added $count hold buffers of [format %.2f $delay_area] um2 to [format %.1f $cell_area] um2 of cells"
odb::write_db $database $::env(MAA_BAD_DB)
