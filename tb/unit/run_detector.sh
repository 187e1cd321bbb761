#!/usr/bin/env bash
# Detector unit bench: model vectors, Verilator build, every case, one corrupted case
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/detector
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
num_acs=${NUM_ACS:-8}
mkdir -p "$build/vectors"

(cd "$root/model" && python3 -m maa_model.detector "$build/vectors")

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -GNUM_ACS="$num_acs" --top-module maa_detector_tb -Mdir "$build/obj_$num_acs" -o sim \
  "$root/tb/unit/maa_detector_tb.sv" \
  "$root/rtl/maa_detector.sv" "$root/rtl/maa_acs.sv" "$root/rtl/maa_slicer.sv" \
  "$root/rtl/maa_branch_metric.sv" "$root/rtl/maa_feedback_code.sv" "$root/rtl/maa_quarter_sine.sv" \
  "$root/rtl/maa_sram_1p_256x48.sv" "$root/rtl/maa_mac.sv" "$root/rtl/maa_mac_multiplier.sv" "$root/rtl/maa_mac_adder.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/verilator_$num_acs.log" 2>&1

failed=0
for vector in "$build"/vectors/case_*.hex; do
  if ! "$build/obj_$num_acs/sim" +case="$vector" | tee "$build/last.log" | grep -q '^PASS'; then
    grep -v '^-' "$build/last.log"
    failed=1
  else
    grep -h '^PASS\|^FIGURE' "$build/last.log" | tr '\n' ' '
    echo
  fi
done

# four-state run of every case in Icarus, default size
iverilog -g2012 -DFUNCTIONAL -s maa_detector_tb -o "$build/icarus.vvp" \
  "$root/tb/unit/maa_detector_tb.sv" \
  "$root/rtl/maa_detector.sv" "$root/rtl/maa_acs.sv" "$root/rtl/maa_slicer.sv" \
  "$root/rtl/maa_branch_metric.sv" "$root/rtl/maa_feedback_code.sv" "$root/rtl/maa_quarter_sine.sv" \
  "$root/rtl/maa_sram_1p_256x48.sv" "$root/rtl/maa_mac.sv" "$root/rtl/maa_mac_multiplier.sv" "$root/rtl/maa_mac_adder.sv" \
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  > "$build/icarus.log" 2>&1
for vector in "$build"/vectors/case_*.hex; do
  if ! vvp -n "$build/icarus.vvp" +case="$vector" | grep -q '^PASS'; then
    echo "FAIL Icarus $vector"
    failed=1
  fi
done

# The bench must notice a wrong expected symbol.
bad=$build/vectors/corrupted.hex
python3 - "$build/vectors/case_0.hex" "$bad" <<'CORRUPT'
import sys
words = open(sys.argv[1]).read().split()
words[330] = f"{int(words[330], 16) ^ 1:016x}"
open(sys.argv[2], "w").write("\n".join(words) + "\n")
CORRUPT
if "$build/obj_$num_acs/sim" +case="$bad" | grep -q '^PASS'; then
  echo "FAIL the bench passed a corrupted case"
  failed=1
else
  echo "corrupted case rejected"
fi
rm -f "$bad"

if [ "$failed" -ne 0 ]; then
  echo "DETECTOR BENCH FAIL"
  exit 1
fi
echo "DETECTOR BENCH PASS (NUM_ACS $num_acs)"
