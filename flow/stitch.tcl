# Scan chains, stitched on the existing scan ports once the flops have their places

set_dft_config -max_chains 8 -clock_mixing clock_mix -scan_enable_name_pattern scan_en \
  -scan_in_name_pattern "scan_in\[{}\]" -scan_out_name_pattern "scan_out\[{}\]"
execute_dft_plan
