#!/bin/bash
# Content stamps for the flow stages, so that a fresh checkout reuses a build whose inputs are unchanged.
# usage: stage_stamps.sh restore|record ROOT WORK VARIANT
# restore: each stage whose stamp matches its inputs, in order, gets its files touched, so make takes them as current;
# the first that doesn't is removed with every later stage
# record: each stage that is newer than the stage before it gets the stamp of its present inputs
set -euo pipefail

mode=$1
root=$2
work=$3
variant=$4
stamps=$work/stamps/$variant
results=$work/results/ihp-sg13g2/maa/$variant

# inputs added at each stage, and the file that marks the stage as built
stage_inputs=(
  "rtl/*.sv flow/config.mk flow/synth.tcl constraints/*.sdc"
  "flow/netlist.tcl flow/scan.tcl flow/ties.tcl flow/floorplan.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl
   flow/supply_check.tcl flow/make_tracks.tcl flow/fastroute.tcl"
  "flow/stitch.tcl flow/scan_lib.tcl"
  "flow/config_cts.mk flow/post_cts.tcl flow/clock_fixes.tcl flow/parasitics.tcl"
  "flow/config_route.mk flow/macro_antenna.tcl flow/grt_repair.tcl"
  ""
  ""
)
stage_marks=(1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb 6_final.gds)
# Global routing is a stage of its own, so that a routing run can start from a kept global route.
stage_files=("1_*" "2_*" "3_*" "4_*" "5_1_*" "5_[2-9]_* 5_route*" "6_*")
last=$((${#stage_marks[@]} - 1))

digest=$(echo "$FLOW_HOME $PDK_ROOT" | sha256sum | cut -d' ' -f1)
# Every file of a stage gets one time, a second after the stage before it: files touched one after another within a
# stage left a result a few nanoseconds older than its own source (2_floorplan.sdc against 2_1_floorplan.sdc), and make
# then ran the flow again from global placement over a kept routed database.
start=$(( $(date +%s) - 60 ))
mkdir -p "$stamps"
previous=""
for stage in $(seq 0 $last); do
  number=$((stage + 1))
  files=$(cd "$root" && for pattern in ${stage_inputs[$stage]}; do ls $pattern; done | sort)
  digest=$( (echo "$digest"; cd "$root" && cat $files) | sha256sum | cut -d' ' -f1)
  mark=$results/${stage_marks[$stage]}
  case $mode in
    restore)
      if [ ! -f "$mark" ]; then
        exit 0
      fi
      # The flow tracks only some inputs by date, so a stage whose inputs changed is removed with all after it.
      if [ "$(cat "$stamps/$number" 2>/dev/null)" != "$digest" ]; then
        for later in $(seq "$stage" $last); do
          for pattern in ${stage_files[$later]}; do
            find "$work"/{results,logs,reports}/ihp-sg13g2/maa/"$variant" -maxdepth 1 -name "$pattern" -delete \
              2>/dev/null || true
          done
        done
        echo "stamps: stage $number changed, removed with the stages after it"
        exit 0
      fi
      when="@$((start + number))"
      if [ "$number" -eq 1 ]; then
        find "$results" "$work"/objects/ihp-sg13g2/maa/"$variant" -maxdepth 2 -type f ! -name "[2-6]_*" \
          -exec touch -d "$when" {} + 2>/dev/null || true
      fi
      for pattern in ${stage_files[$stage]}; do
        find "$work"/{results,logs,reports,objects}/ihp-sg13g2/maa/"$variant" -maxdepth 1 -name "$pattern" \
          -exec touch -d "$when" {} + 2>/dev/null || true
      done
      echo "stamps: stage $number unchanged, kept"
      ;;
    record)
      if [ ! -f "$mark" ] || { [ -n "$previous" ] && [ ! "$mark" -nt "$previous" ]; }; then
        exit 0
      fi
      echo "$digest" > "$stamps/$number"
      previous=$mark
      ;;
    *)
      echo "stage_stamps.sh: unknown mode $mode" >&2
      exit 2
      ;;
  esac
done
