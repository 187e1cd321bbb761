#!/bin/bash
# Scan shift simulation of a database: scripts/scan_shift.sh <design.odb> [build directory]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 1 ]; then
  echo "usage: $0 <design.odb> [build directory]"
  exit 2
fi
database=$(realpath -m "$1")
name=$(basename "$database" .odb)
build=$(realpath -m "${2:-$root/build/scan/$name}")
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
threads=${NUM_CORES:-2}

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

if [ ! -r "$database" ]; then
  fail "cannot read $database"
fi
rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# chain trace and netlist
MAA_SCAN_DB=$database MAA_SCAN_OUT=$build openroad -exit -no_init -threads "$threads" \
  "$root/tb/scan/chains.tcl" > "$build/chains.log" 2>&1
status=$?
grep -E '^ *[0-9]+  |^chain|^chains:|^FAIL' "$build/chains.log"
if [ $status -ne 0 ] || [ ! -s "$build/maa.v" ] || [ ! -s "$build/chains.svh" ]; then
  fail "chain trace of $database, see $build/chains.log"
fi

# cell models
# The kit's flops and latches switch Q in zero time, so a flop behind a deeper clock branch can catch its
# neighbour's new value. A 100 ps delay on every sequential output keeps the shift free of that race.
sed -E 's/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #0.1 (\2, \3);/' "$cells/sg13g2_stdcell.v" \
  > "$build/sg13g2_stdcell_q_delay.v"
delayed=$(grep -c 'buf #0.1 (Q' "$build/sg13g2_stdcell_q_delay.v")
if [ "$delayed" -eq 0 ]; then
  fail "no sequential output found in $cells/sg13g2_stdcell.v"
fi

# build
iverilog -g2012 -DFUNCTIONAL -s maa_scan_tb -I "$build" -o "$build/maa_scan_tb.vvp" \
  "$build/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$build/maa.v" "$root/tb/scan/maa_scan_tb.sv" > "$build/build.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$build/maa_scan_tb.vvp" ]; then
  grep -v 'sorry: ifnone' "$build/build.log" | head -20
  fail "build, see $build/build.log"
fi
built=$(date +%s)

# shift
vvp -n "$build/maa_scan_tb.vvp" > "$build/shift.log" 2>&1
status=$?
grep -E '^ *[0-9]+  |^chain|^scan_out|^scan shift' "$build/shift.log" | head -60
finish=$(date +%s)
echo "scan_shift: trace and build $((built - start)) s, shift $((finish - built)) s"
if [ $status -ne 0 ] || ! grep -q '^scan shift: pass' "$build/shift.log"; then
  fail "shift of $database, see $build/shift.log"
fi
echo "scan_shift: pass $name"
