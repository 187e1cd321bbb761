#!/bin/sh
# Builds the maa testbench with Verilator and runs every run of design.json from the project root.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root" || exit 1

build=build/tb/bench
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

# build
mkdir -p "$build"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module maa_tb -Mdir "$build/obj" -o maa_tb \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  $rtl tb/maa_tb.sv > "$build/build.log" 2>&1
if [ ! -x "$build/obj/maa_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  exit 1
fi

# runs
status=0
rm -f "$build/failed"
echo "$runs" | while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/maa_tb" $plusargs "+period_ns=$period" > "$log" 2>&1
  seconds=$(echo "$start $(date +%s.%N)" | awk '{printf "%.1f", $2 - $1}')
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  printf '%-18s %6s s  %s\n' "$name" "$seconds" "$last"
  if [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    echo "$name" >> "$build/failed"
  fi
done

if [ -s "$build/failed" ]; then
  status=1
fi
rm -f "$build/failed"
exit $status
