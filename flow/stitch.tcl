# Scan chains, stitched on the existing scan ports once the flops have their places

set_dft_config -max_chains 8 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# one clock step per chain, with a lockup latch
# The stitcher mixes clocks in a chain in place order, so the hclk flops can sit anywhere in it, and adds no lockup
# latch. We move the hclk flops of such a chain to its start, in their order, so that the chain changes clock once,
# and put a latch there that is open while hclk is low, so that the shift survives the skew between the two trees.
# The last hclk flop must not be a synchronizer's first stage, because the crossing check would see the latch as a
# second reader of that stage. The latch's reset is tied off.
source $::env(MAA_ROOT)/flow/scan_lib.tcl
set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set bus_side {}
  set core_side {}
  foreach inst [maa_chain_trace $block $chain] {
    set root [maa_clock_root [$inst findITerm CLK]]
    switch $root {
      hclk {lappend bus_side $inst}
      core_clk {lappend core_side $inst}
      default {error "scan: [$inst getName] has no clock port behind it"}
    }
  }
  set mixed [expr {[llength $bus_side] > 0 && [llength $core_side] > 0}]
  set moved 0
  while {[string match *sync*.meta* [[lindex $core_side end] getName]]} {
    set core_side [linsert [lrange $core_side 0 end-1] end-1 [lindex $core_side end]]
    set moved 1
  }
  if {$mixed} {
    while {[string match *sync*.meta* [[lindex $bus_side end] getName]]} {
      set bus_side [linsert [lrange $bus_side 0 end-1] 0 [lindex $bus_side end]]
    }
  }
  if {!$mixed && !$moved} {
    continue
  }
  set elements [concat $bus_side $core_side]

  # restitch in the new order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set shift_net [$scan_in getNet]
  foreach inst $elements {
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $shift_net
    set shift_net [[$inst findITerm Q] getNet]
  }
  $scan_out disconnect
  $scan_out connect $shift_net

  if {!$mixed} {
    puts "scan: chain $chain stitched again to end on [[lindex $elements end] getName]"
    continue
  }

  # lockup latch ahead of the first core_clk flop
  set launch [lindex $bus_side end]
  set capture [lindex $core_side 0]
  set name scan_lockup_$lockups
  set scan_input [$capture findITerm SCD]
  set launch_net [$scan_input getNet]
  set latch [odb::dbInst_create $block $latch_master $name]
  set latch_net [odb::dbNet_create $block ${name}_q]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_reset]
  $scan_input disconnect
  $scan_input connect $latch_net
  [$latch findITerm D] connect $launch_net
  [$latch findITerm Q] connect $latch_net
  [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect $tie_net
  [$tie findITerm L_HI] connect $tie_net
  set location [$capture getLocation]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  $tie setLocation {*}$location
  $tie setPlacementStatus PLACED
  puts "scan: chain $chain, [llength $bus_side] hclk flops first, lockup latch $name from [$launch getName] to\
    [$capture getName]"
  incr lockups
}
global_connect
puts "scan: $lockups lockup latches"

# test control trees
# The chains give scan_en a load on every flop, and the placement stage has no resize step after this hook, so both
# test controls are buffered here alone. The resizer's single-net repair (no public command) is used to avoid
# resizing the whole design twice.
estimate_parasitics -placement
foreach name {scan_en test_mode} {
  rsz::repair_net_cmd [get_nets $name] 0 0.0 0.0
}
