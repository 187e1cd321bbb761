# Scan chains, stitched on the existing scan ports once the flops have their places

set_dft_config -max_chains 8 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# lockup latches
# The stitcher mixes clocks in a chain without a lockup latch. Where a chain steps from one clock's register to the
# other's, we put a latch that is open while the launching clock is low, so that the shift survives the skew between
# the core_clk and hclk trees. Its reset is tied off.
source $::env(MAA_ROOT)/flow/scan_lib.tcl
set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0
for {set chain 0} {$chain < 8} {incr chain} {
  set previous ""
  set previous_root ""
  set elements [maa_chain_trace $block $chain]
  if {[string match *sync*.meta* [[lindex $elements end] getName]]} {
    error "scan: chain $chain ends on the synchronizer stage [[lindex $elements end] getName]"
  }
  foreach inst $elements {
    set root [maa_clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      error "scan: no clock port found behind [$inst getName]"
    }
    if {$previous ne "" && $root ne $previous_root} {
      set name scan_lockup_$lockups
      set scan_input [$inst findITerm SCD]
      set shift_net [$scan_input getNet]
      set latch [odb::dbInst_create $block $latch_master $name]
      set latch_net [odb::dbNet_create $block ${name}_q]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset]
      $scan_input disconnect
      $scan_input connect $latch_net
      [$latch findITerm D] connect $shift_net
      [$latch findITerm Q] connect $latch_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $tie_net
      [$tie findITerm L_HI] connect $tie_net
      set location [$inst getLocation]
      $latch setLocation {*}$location
      $latch setPlacementStatus PLACED
      $tie setLocation {*}$location
      $tie setPlacementStatus PLACED
      puts "scan: lockup latch $name in chain $chain from $previous_root [$previous getName] to $root [$inst getName]"
      incr lockups
    }
    set previous $inst
    set previous_root $root
  }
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
