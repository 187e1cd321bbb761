#!/bin/bash
# The scan shift simulation must refuse both broken copies of a database: tb/scan/refuse.sh <design.odb>
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
if [ $# -ne 1 ]; then
  echo "usage: $0 <design.odb>"
  exit 2
fi
database=$(realpath -m "$1")
work=$root/build/scan/refuse
mkdir -p "$work"
failures=0

# defect and the line that must report it
expect_swap='^FAIL chain 2 ends at scan_out\[5\]'
expect_enable='^scan shift: FAIL on 1 chains'

for defect in swap enable; do
  copy=$work/$defect.odb
  rm -f "$copy"
  MAA_SCAN_DB=$database MAA_SCAN_BAD=$copy MAA_SCAN_DEFECT=$defect openroad -exit -no_init \
    "$root/tb/scan/break_chain.tcl" > "$work/$defect.break.log" 2>&1
  if [ ! -s "$copy" ]; then
    echo "refuse: FAIL no $defect copy, see $work/$defect.break.log"
    failures=$((failures + 1))
    continue
  fi
  grep '^break_chain' "$work/$defect.break.log"

  "$root/scripts/scan_shift.sh" "$copy" "$work/$defect" > "$work/$defect.log" 2>&1
  status=$?
  expected=expect_$defect
  if [ $status -eq 0 ] || ! grep -q "${!expected}" "$work/$defect.log"; then
    echo "refuse: FAIL the $defect copy was not refused as expected, see $work/$defect.log"
    failures=$((failures + 1))
    continue
  fi
  echo "refuse: $defect copy refused: $(grep -m 1 "${!expected}" "$work/$defect.log")"
done

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "refuse: pass"
