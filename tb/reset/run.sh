#!/bin/sh
# Four-state reset check of maa under Icarus; an optional argument names another RTL folder.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

rtl_dir=${1:-rtl}
work=build/reset
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl=$(python3 -c 'import json, sys; print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in json.load(open("design.json"))["files"]))' "$rtl_dir") || exit 1
mkdir -p "$work"
rm -f "$work/maa_reset_tb.vvp"

# The kit's macro models need FUNCTIONAL to leave out their timing checks.
# shellcheck disable=SC2086
if ! iverilog -g2012 -DFUNCTIONAL -s maa_reset_tb -o "$work/maa_reset_tb.vvp" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    $rtl tb/reset/maa_reset_tb.sv > "$work/build.log" 2>&1; then
  grep -v 'sorry' "$work/build.log" | head -n 20
  echo "RESET FAIL: build failed, see $work/build.log"
  exit 1
fi

vvp -n "$work/maa_reset_tb.vvp" > "$work/run.log" 2>&1
grep '^RESET' "$work/run.log"
if grep -q '^RESET FAIL' "$work/run.log" || ! grep -q '^RESET PASS' "$work/run.log"; then
  echo "RESET FAIL: see $work/run.log"
  exit 1
fi
