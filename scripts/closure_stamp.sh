#!/bin/bash
# Content stamp of the closure ECO's result, so that a fresh checkout keeps an ECO database whose inputs are unchanged.
# usage: closure_stamp.sh check|record ROOT WORK
# The inputs: the routed base database (its final stage's stamp), the sign-off command's version (its extraction
# gives the ECO's parasitics), and the ECO's scripts, constraints and flow configuration.
# check: exit 0 when the ECO's GDS exists and its stamp matches, 1 otherwise (also when the base has no stamp)
# record: writes the stamp of the present inputs
set -euo pipefail

mode=$1
root=$2
work=$3
base_stamp=$work/stamps/base/7
stamp=$work/stamps/eco/closure
gds=$work/results/ihp-sg13g2/maa/eco/6_final.gds
inputs="flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/useful_skew.tcl flow/clock_fixes.tcl
        flow/detour_repeaters.py flow/parasitics.tcl flow/config.mk constraints/*.sdc"

if [ ! -f "$base_stamp" ]; then
  echo "closure stamp: the routed base has no stamp"
  [ "$mode" = check ] && exit 1
  exit 2
fi
version=$(signoff --version)
files=$(cd "$root" && ls $inputs | sort)
digest=$( (cat "$base_stamp"; echo "$version"; cd "$root" && cat $files) | sha256sum | cut -d' ' -f1)

case $mode in
  check)
    if [ -f "$gds" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$digest" ]; then
      echo "closure stamp: the ECO database's inputs are unchanged, kept"
      exit 0
    fi
    echo "closure stamp: no ECO database for the present inputs"
    exit 1
    ;;
  record)
    mkdir -p "$(dirname "$stamp")"
    echo "$digest" > "$stamp"
    ;;
  *)
    echo "closure_stamp.sh: unknown mode $mode" >&2
    exit 2
    ;;
esac
