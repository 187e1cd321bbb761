#!/bin/sh
# Unit benches of capture, sequencer, result and memory BIST, on Verilator and Icarus
cd "$(dirname "$0")/../.."
out=build/control
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out
failed=0

# build NAME SOURCES: one Verilator and one Icarus executable
build() {
  name=$1
  shift
  if ! verilator --binary -j 2 -Wno-fatal -Wno-SPECIFYIGN -Wno-DECLFILENAME --timing -DFUNCTIONAL \
      --top-module maa_${name}_tb -Mdir $out/${name}_obj -o ${name}_tb \
      tb/unit/maa_${name}_tb.sv "$@" > $out/${name}_build.log 2>&1; then
    echo "FAIL $name bench does not build on Verilator, see $out/${name}_build.log"
    failed=1
    return 1
  fi
  if ! iverilog -g2012 -DFUNCTIONAL -s maa_${name}_tb -o $out/${name}_icarus \
      tb/unit/maa_${name}_tb.sv "$@" > $out/${name}_icarus_build.log 2>&1; then
    echo "FAIL $name bench does not build on Icarus, see $out/${name}_icarus_build.log"
    failed=1
    return 1
  fi
}

# run NAME [PLUSARG reject [SIMULATORS]]: expect PASS, or with "reject" expect FAIL
run() {
  name=$1
  plusarg=$2
  expect=$3
  for simulator in ${4:-verilator icarus}; do
    log=$out/${name}${plusarg:+_$plusarg}_$simulator.log
    if [ $simulator = verilator ]; then
      $out/${name}_obj/${name}_tb ${plusarg:++$plusarg} > $log 2>&1
    else
      vvp -n $out/${name}_icarus ${plusarg:++$plusarg} > $log 2>&1
    fi
    if [ "$expect" = reject ]; then
      if grep -q '^PASS' $log || ! grep -q '^FAIL' $log; then
        echo "FAIL $name +$plusarg was not caught on $simulator"
        failed=1
      else
        echo "PASS $name rejects +$plusarg on $simulator"
      fi
    else
      grep -E '^(PASS|FAIL)' $log | sed "s/\$/ on $simulator/"
      grep '^FIGURE' $log
      grep -q '^PASS' $log || failed=1
    fi
  done
}

ring="rtl/maa_sram_2p_1024x32.sv $sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
wide="rtl/maa_sram_1p_512x64.sv $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
survivor="rtl/maa_sram_1p_256x48.sv $sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
trace="rtl/maa_sram_2p_256x32.sv $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
core1p=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
core2p=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

if build mbist rtl/maa_mbist.sv $ring $wide $survivor $trace $core1p $core2p; then
  run mbist
  run mbist break_hold reject
fi

if build capture rtl/maa_capture.sv $ring $core2p; then
  run capture
  run capture break_snapshot reject
  run capture break_unknown reject icarus
fi

if build sequencer rtl/maa_sequencer.sv rtl/maa_result.sv $trace $core2p; then
  run sequencer
  run sequencer break_trace reject
fi

exit $failed
