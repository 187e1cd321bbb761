#!/bin/sh
# Fit unit bench against the model's vectors
set -e
cd "$(dirname "$0")/../.."
out=${FIT_BUILD:-build/fit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

(cd model && python3 -m maa_model.fit --vectors ../$out/vectors)

verilator --binary -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-DECLFILENAME --timing \
  --top-module maa_fit_tb -Mdir $out/fit_obj -o fit_tb \
  tb/unit/maa_fit_tb.sv rtl/maa_fit_pkg.sv rtl/maa_fit.sv rtl/maa_fit_solve.sv rtl/maa_mac.sv rtl/maa_mac_multiplier.sv rtl/maa_mac_adder.sv \
  rtl/maa_sram_1p_512x64.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $out/fit_build.log

# the same bench in four-state simulation
iverilog -g2012 -o $out/fit_tb.vvp \
  tb/unit/maa_fit_tb.sv rtl/maa_fit_pkg.sv rtl/maa_fit.sv rtl/maa_fit_solve.sv rtl/maa_mac.sv rtl/maa_mac_multiplier.sv rtl/maa_mac_adder.sv \
  rtl/maa_sram_1p_512x64.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $out/fit_icarus_build.log 2>&1

failed=0
for name in $(cat $out/vectors/list); do
  if ! $out/fit_obj/fit_tb +case=$out/vectors/$name > $out/$name.log 2>&1 \
      || ! grep -q '^PASS' $out/$name.log; then
    failed=1
  fi
  grep -E '^(PASS|FAIL|ERROR|FIGURE)' $out/$name.log | head -8
  if ! vvp $out/fit_tb.vvp +case=$out/vectors/$name > $out/$name.icarus.log 2>&1 \
      || ! grep -q '^PASS' $out/$name.icarus.log; then
    failed=1
    echo "FAIL four-state $name"
  fi
done

# one wrong expected trace word must make the bench fail
rm -rf $out/vectors/broken
cp -r $out/vectors/8psk_leakage $out/vectors/broken
python3 - $out/vectors/broken/trace.hex <<'END'
import sys
lines = open(sys.argv[1]).read().split()
lines[39] = f"{int(lines[39], 16) ^ 1:08x}"
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
END
if $out/fit_obj/fit_tb +case=$out/vectors/broken 2>&1 | grep -q '^PASS'; then
  echo "FAIL bench passed a wrong expected word"
  failed=1
else
  echo "PASS bench rejects a wrong expected word"
fi

exit $failed
