#!/bin/bash
# Proof that an add-compare-select unit gives the same select and metric as the plain form of
# tests/cases/acs/reference.sv (module maa_acs_reference), for every input, by SAT on a miter of the two.
# Both are taken at their default parameters, METRIC_W 20 and BRANCH_W 18, which are those the detector uses.
# usage: acs_equiv.sh DESIGN LOG (DESIGN defines module maa_acs)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
design=$1
log=$2
grep -q "localparam int METRIC_W = 20;" "$root/rtl/maa_detector.sv" || {
  echo "acs_equiv: FAIL the detector's METRIC_W is not the 20 that the proof takes"; exit 1; }
grep -q "\.BRANCH_W(18)" "$root/rtl/maa_detector.sv" || {
  echo "acs_equiv: FAIL the detector's BRANCH_W is not the 18 that the proof takes"; exit 1; }
if ! yosys -p "read_slang $root/tests/cases/acs/reference.sv $design --top maa_acs_reference --top maa_acs; \
    proc; opt_clean; miter -equiv -flatten -make_outputs maa_acs_reference maa_acs miter; hierarchy -top miter; \
    flatten; opt; sat -verify -prove trigger 0 miter" > "$log" 2>&1; then
  grep -E "ERROR|FAIL" "$log" | tail -n 3 || true
  echo "acs_equiv: FAIL $design differs from the reference or the proof did not finish (log $log)"
  exit 1
fi
if ! grep -q "^SAT proof finished - no model found: SUCCESS!" "$log"; then
  echo "acs_equiv: FAIL no proof result in $log"
  exit 1
fi
echo "acs_equiv: PASS $design equals the reference for every input"
