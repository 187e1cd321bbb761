#!/bin/bash
# Content stamp of a closure ECO stage's result, so that a fresh checkout keeps an ECO database whose inputs are
# unchanged.
# usage: closure_stamp.sh check|record ROOT WORK [eco|trim|revb_eco|revb]
# The inputs: the database that the stage starts from (the routed base's final stamp for eco, the eco stage's stamp
# for trim, the trim stage's for revision B's first stage revb_eco, and revb_eco's for revision B's trim stage revb),
# the sign-off command's version (its extraction gives the stage's parasitics), and the ECO's scripts (for trim and
# revb, also the strict antenna check whose markers get diodes, for trim the list of nets routed again, and for
# revision B's stages B's ECO script and SDC), constraints and flow configuration.
# check: exit 0 when the stage's GDS exists and its stamp matches, 1 otherwise (also when its start has no stamp)
# record: writes the stamp of the present inputs
set -euo pipefail

mode=$1
root=$2
work=$3
stage=${4:-eco}
inputs="flow/eco.tcl flow/eco_common.tcl flow/eco_route.tcl flow/useful_skew.tcl flow/clock_fixes.tcl
        flow/detour_repeaters.py flow/parasitics.tcl flow/config.mk constraints/*.sdc"
case $stage in
  eco)
    base_stamp=$work/stamps/base/7
    stamp=$work/stamps/eco/closure
    ;;
  trim)
    base_stamp=$work/stamps/eco/closure
    stamp=$work/stamps/trim/closure
    inputs="$inputs flow/eco_trim.tcl flow/reroute_trim.txt scripts/antenna_strict.sh scripts/antenna_count.py"
    ;;
  revb_eco)
    base_stamp=$work/stamps/trim/closure
    stamp=$work/stamps/revb_eco/closure
    inputs="$inputs eco/revb.tcl eco/grown_nets.py constraints/revb/*.sdc"
    ;;
  revb)
    base_stamp=$work/stamps/revb_eco/closure
    stamp=$work/stamps/revb/closure
    inputs="$inputs eco/revb.tcl eco/grown_nets.py constraints/revb/*.sdc flow/eco_trim.tcl scripts/antenna_strict.sh
            scripts/antenna_count.py"
    ;;
  *)
    echo "closure_stamp.sh: unknown stage $stage" >&2
    exit 2
    ;;
esac
gds=$work/results/ihp-sg13g2/maa/$stage/6_final.gds

if [ ! -f "$base_stamp" ]; then
  echo "closure stamp: the start of stage $stage has no stamp"
  [ "$mode" = check ] && exit 1
  exit 2
fi
version=$(signoff --version)
files=$(cd "$root" && ls $inputs | sort)
digest=$( (cat "$base_stamp"; echo "$version"; cd "$root" && cat $files) | sha256sum | cut -d' ' -f1)

case $mode in
  check)
    if [ -f "$gds" ] && [ "$(cat "$stamp" 2>/dev/null)" = "$digest" ]; then
      echo "closure stamp: the $stage database's inputs are unchanged, kept"
      exit 0
    fi
    echo "closure stamp: no $stage database for the present inputs"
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
