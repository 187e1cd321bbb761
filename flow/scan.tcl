# Scan flops and clock gate test enables

# The kit's scan flop replacement crashes once the power grid exists, so this runs before the floorplan.
scan_replace

# clock gate test enables
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tie [$test_enable getNet]
  if {$tie ne "NULL" && [$tie getName] eq "scan_en"} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}
puts "scan: test enable of $gates clock gates tied to scan_en"

# unloaded tie cells
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
  }
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr flops
  }
}
puts "scan: $flops scan flops"
