#!/bin/sh
# Front-end and sync unit benches against the model's vectors
cd "$(dirname "$0")/../.." || exit 1
out=build/frontend
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
failed=0

python3 tb/unit/frontend_vectors.py $out/vectors || exit 1
python3 tb/unit/sync_vectors.py $out/sync_vectors || exit 1

verilator --binary -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-DECLFILENAME --timing \
  --top-module maa_frontend_tb -Mdir $out/frontend_obj -o frontend_tb \
  tb/unit/maa_frontend_tb.sv rtl/maa_frontend.sv rtl/maa_mac_multiplier.sv rtl/maa_mac.sv rtl/maa_sram_1p_512x64.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $out/frontend_build.log 2>&1 || { echo "FAIL front-end bench build"; exit 1; }

verilator --binary -j 2 -Wno-fatal --timing \
  --top-module maa_sync_tb -Mdir $out/sync_obj -o sync_tb \
  tb/unit/maa_sync_tb.sv rtl/maa_sync.sv rtl/maa_mac_multiplier.sv rtl/maa_mac.sv \
  > $out/sync_build.log 2>&1 || { echo "FAIL sync bench build"; exit 1; }

verilator --binary -j 2 -Wno-fatal --timing \
  --top-module maa_mac_tb -Mdir $out/mac_obj -o mac_tb tb/unit/maa_mac_tb.sv rtl/maa_mac_multiplier.sv rtl/maa_mac.sv \
  > $out/mac_build.log 2>&1 || { echo "FAIL datapath bench build"; exit 1; }

# the same benches in Icarus, four-state
iverilog -g2012 -o $out/frontend_tb.vvp \
  tb/unit/maa_frontend_tb.sv rtl/maa_frontend.sv rtl/maa_mac_multiplier.sv rtl/maa_mac.sv rtl/maa_sram_1p_512x64.sv \
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $out/frontend_icarus.log 2>&1 || { echo "FAIL front-end bench build in Icarus"; exit 1; }
iverilog -g2012 -o $out/sync_tb.vvp tb/unit/maa_sync_tb.sv rtl/maa_sync.sv rtl/maa_mac_multiplier.sv rtl/maa_mac.sv \
  > $out/sync_icarus.log 2>&1 || { echo "FAIL sync bench build in Icarus"; exit 1; }
iverilog -g2012 -o $out/mac_tb.vvp tb/unit/maa_mac_tb.sv rtl/maa_mac_multiplier.sv rtl/maa_mac.sv \
  > $out/mac_icarus.log 2>&1 || { echo "FAIL datapath bench build in Icarus"; exit 1; }

# run one bench on every case of a list
run_cases() {
  simulator=$1
  bench=$2
  folder=$3
  for name in $(cat $folder/list); do
    log=$out/$(basename $folder)_$name.$simulator.log
    if ! $bench +case=$folder/$name > $log 2>&1 || ! grep -q '^PASS' $log; then
      failed=1
    fi
    grep -E '^(PASS|FAIL|ERROR|FIGURE)' $log | head -8
  done
}

run_cases verilator $out/frontend_obj/frontend_tb $out/vectors
run_cases verilator $out/sync_obj/sync_tb $out/sync_vectors
run_cases icarus "vvp -n $out/frontend_tb.vvp" $out/vectors
run_cases icarus "vvp -n $out/sync_tb.vvp" $out/sync_vectors

# random operations on the datapath from every owner
for seed in 1 2 3; do
  run="$out/mac_obj/mac_tb +seed=$seed"
  if [ $seed = 3 ]; then
    run="vvp -n $out/mac_tb.vvp +seed=$seed +cycles=3000"
  fi
  log=$out/mac_seed$seed.log
  if ! $run > $log 2>&1 || ! grep -q '^PASS' $log; then
    failed=1
  fi
  grep -E '^(PASS|FAIL|ERROR|FIGURE)' $log | head -4
done

# one wrong expected value must make each bench fail
if $out/mac_obj/mac_tb +seed=1 +cycles=2000 +corrupt=1000 2>&1 | grep -q '^PASS'; then
  echo "FAIL mac_tb passed a wrong reference"
  failed=1
else
  echo "PASS mac_tb rejects a wrong reference"
fi
rm -rf $out/vectors/broken $out/sync_vectors/broken
cp -r $out/vectors/noise_m1 $out/vectors/broken
sed -i '100y/0123456789abcdef/123456789abcdef0/' $out/vectors/broken/expected.hex
cp -r $out/sync_vectors/lag3_m3 $out/sync_vectors/broken
sed -i '4y/0123456789abcdef/123456789abcdef0/' $out/sync_vectors/broken/expected.hex
for bench in $out/frontend_obj/frontend_tb:$out/vectors $out/sync_obj/sync_tb:$out/sync_vectors; do
  if ${bench%%:*} +case=${bench#*:}/broken 2>&1 | grep -q '^PASS'; then
    echo "FAIL $(basename ${bench%%:*}) passed a wrong expected value"
    failed=1
  else
    echo "PASS $(basename ${bench%%:*}) rejects a wrong expected value"
  fi
done

exit $failed
