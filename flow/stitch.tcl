# Scan chains, stitched on the existing scan ports once the flops have their places

set_dft_config -max_chains 8 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan

# test control trees
# The chains give scan_en a load on every flop, and the placement stage has no resize step after this hook, so both
# test controls are buffered here alone. The resizer's single-net repair (no public command) is used to avoid
# resizing the whole design twice.
estimate_parasitics -placement
foreach name {scan_en test_mode} {
  rsz::repair_net_cmd [get_nets $name] 0 0.0 0.0
}
