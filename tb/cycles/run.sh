#!/bin/sh
# Cycle sweep: the maa bench with a stage probe on random slots from the model, outside sign-off.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || exit 1

build=build/cycles
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') || exit 1
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1

# build
rm -rf "$build/obj" "$build/runs"
mkdir -p "$build"
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module maa_tb -Mdir "$build/obj" -o maa_tb \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  $rtl tb/maa_tb.sv tb/cycles/maa_stage_probe.sv > "$build/build.log" 2>&1
if [ ! -x "$build/obj/maa_tb" ]; then
  grep -m 20 '%Error' "$build/build.log"
  echo "SWEEP FAIL: bench build failed, see $build/build.log"
  exit 1
fi

# NumPy takes one core per process, so the sweep's jobs set the load.
OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 \
  python3 tb/cycles/sweep.py --bench "$root/$build/obj/maa_tb" --out "$root/$build/runs" --period "$period" "$@"
