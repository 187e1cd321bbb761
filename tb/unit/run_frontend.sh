#!/bin/sh
# Front-end and sync unit benches against the model's vectors
set -e
cd "$(dirname "$0")/../.."
out=build/frontend
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

python3 tb/unit/frontend_vectors.py $out/vectors

verilator --binary -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-DECLFILENAME --timing \
  --top-module maa_frontend_tb -Mdir $out/frontend_obj -o frontend_tb \
  tb/unit/maa_frontend_tb.sv rtl/maa_frontend.sv rtl/maa_mac.sv rtl/maa_sram_1p_512x64.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $out/frontend_build.log

failed=0
for name in $(cat $out/vectors/list); do
  if ! $out/frontend_obj/frontend_tb +case=$out/vectors/$name > $out/$name.log 2>&1 \
      || ! grep -q '^PASS' $out/$name.log; then
    failed=1
  fi
  grep -E '^(PASS|FAIL|ERROR|FIGURE)' $out/$name.log | head -8
done

# one wrong expected word must make the bench fail
rm -rf $out/vectors/broken
cp -r $out/vectors/noise_m1 $out/vectors/broken
sed -i '100s/^./f/; 100s/^ff/0f/' $out/vectors/broken/expected.hex
if $out/frontend_obj/frontend_tb +case=$out/vectors/broken 2>&1 | grep -q '^PASS'; then
  echo "FAIL bench passed a wrong expected word"
  failed=1
else
  echo "PASS bench rejects a wrong expected word"
fi

exit $failed
