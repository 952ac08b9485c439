#!/usr/bin/env bash
# Keeps ORFS stages by the content of their inputs instead of file dates.
# usage: stage_inputs.sh check|record RESULTS_DIR STAGE
# STAGE is synth, floorplan, place, cts, route or final. 'check' removes the stage's databases (and
# every later stage's) when its inputs changed since 'record', and otherwise touches
# the kept databases in stage order, so that a fresh checkout with newer file dates
# does not make ORFS's make redo them.
set -euo pipefail

action=$1
results=$2
stage=$3

stages=(synth floorplan place cts route final)
declare -A prefix=([synth]=1_ [floorplan]=2_ [place]=3_ [cts]=4_ [route]=5_ [final]=6_)
declare -A inputs=(
  [synth]="$(sed -e 's/#.*//' rtl/files.f) rtl/files.f constraints/flow.sdc constraints/common.sdc flow/config.mk flow/cells.mk"
  [floorplan]="flow/size_floorplan.tcl flow/scan_swap.tcl flow/macro_plan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/set_rc.tcl"
  [place]="flow/scan_stitch.tcl flow/repair_place.tcl"
  [cts]="flow/cts.mk flow/pre_cts.tcl flow/post_cts.tcl flow/post_cts_hang.tcl flow/leaf_split.tcl flow/leaf_place.tcl flow/scan_restitch.tcl flow/port_skew.tcl flow/clock_cells.tcl"
  [route]="flow/route.mk flow/pre_route.tcl flow/route_done.tcl flow/clock_cells.tcl"
  [final]="flow/route.mk"
)

# Hash of a stage chains the hashes of the stages before it
digest() {
  local upto=$1 text=""
  for name in "${stages[@]}"; do
    text+=$(cat ${inputs[$name]} | sha1sum)
    [ "$name" = "$upto" ] && break
  done
  echo "$text" | sha1sum | cut -d' ' -f1
}

mkdir -p "$results"
stamp="$results/.inputs_$stage"
case $action in
  record)
    digest "$stage" > "$stamp"
    ;;
  check)
    want=$(digest "$stage")
    # ORFS makes the clock period from the SDC ahead of synthesis
    [ -f "$results/clock_period.txt" ] && touch "$results/clock_period.txt"
    if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$want" ]; then
      for name in "${stages[@]}"; do
        # in name order, which is ORFS's step order, so no step looks older than its input
        files=$(find "$results" -maxdepth 1 -name "${prefix[$name]}*" | sort)
        [ -n "$files" ] && touch $files
        [ "$name" = "$stage" ] && break
      done
    else
      # Earlier stages keep their order too: a make of an earlier stage in the
      # same checkout touches its databases, and ORFS would then redo the
      # stages after it (run 19 restarted its tree stage so).
      found=0
      for name in "${stages[@]}"; do
        [ "$name" = "$stage" ] && found=1
        if [ $found = 0 ]; then
          files=$(find "$results" -maxdepth 1 -name "${prefix[$name]}*" | sort)
          [ -n "$files" ] && touch $files
        fi
        if [ $found = 1 ]; then
          [ -n "$(find "$results" -maxdepth 1 -name "${prefix[$name]}*" -print -quit)" ] &&
            echo "inputs of $stage changed: removing ${prefix[$name]}* databases"
          find "$results" -maxdepth 1 -name "${prefix[$name]}*" -delete
          rm -f "$results/.inputs_$name"
        fi
      done
    fi
    ;;
  *)
    echo "stage_inputs.sh: unknown action $action" >&2
    exit 2
    ;;
esac
