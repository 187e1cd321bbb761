#!/bin/sh
# Unit bench of maa_ahb and maa_regs under Icarus
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work="${BUS_WORK:-$root/build/bus}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
tables="${TABLES_PKG:-$root/rtl/maa_tables_pkg.sv}"

if [ ! -f "$tables" ]; then
  echo "FAIL maa_bus_tb: $tables not found"
  exit 1
fi

mkdir -p "$work"

iverilog -g2012 -o "$work/maa_bus_tb.vvp" -s maa_bus_tb \
  "$tables" \
  "$root/rtl/maa_sync_2ff.sv" \
  "$root/rtl/maa_reset_sync.sv" \
  "$root/rtl/maa_clock_gate.sv" \
  "$root/rtl/maa_ahb.sv" \
  "$root/rtl/maa_regs.sv" \
  "$root/tb/unit/maa_bus_tb.sv" \
  "$cells/sg13g2_stdcell.v" \
  "$cells/sg13g2_udp.v"

for phase in 3.3 0.7 6.1 8.9; do
  echo "core_clk phase $phase ns"
  vvp -n "$work/maa_bus_tb.vvp" +core_phase=$phase | tee "$work/maa_bus_tb_$phase.log"
  grep -q '^PASS maa_bus_tb' "$work/maa_bus_tb_$phase.log"
done
