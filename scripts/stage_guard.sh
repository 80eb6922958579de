#!/usr/bin/env bash
# ============================================================================
# stage_guard.sh  Clears flow results whose inputs changed
# ============================================================================
# ORFS rebuilds by file dates, and a checkout laid anew keeps no dates, so the
# inputs of each level are hashed by content. A change in the RTL, the SDC or
# the level's settings clears the level from synthesis on; a change in any other flow file clears
# it from the floorplan on. Further files named after the variant, such as a
# partition's views, count as flow inputs.
set -eu
cd "$(dirname "$0")/.."

level=$1
work=$2
variant=${3:-base}
shift 3
extra_inputs="$*"

results=$work/results/asap7/$level/$variant
logs=$work/logs/asap7/$level/$variant
reports=$work/reports/asap7/$level/$variant
objects=$work/objects/asap7/$level/$variant
mkdir -p "$results"

hash_of() {
  cat "$@" | md5sum | cut -d' ' -f1
}

synth_inputs=$(ls rtl/*.sv constraints/$level.*.sdc flow/$level/config.mk flow/$level/$level.mk)
flow_inputs="$(ls flow/$level/* flow/common/* scripts/check_floorplan.tcl) $extra_inputs"

synth_hash=$(hash_of $synth_inputs)
flow_hash=$(hash_of $flow_inputs)

old_synth=$(cat "$results/synth_inputs.md5" 2>/dev/null || echo none)
old_flow=$(cat "$results/flow_inputs.md5" 2>/dev/null || echo none)

if [ "$synth_hash" != "$old_synth" ]; then
  echo "stage_guard $level: synthesis inputs changed, clearing the level"
  rm -rf "$results" "$logs" "$reports" "$objects"
  mkdir -p "$results"
elif [ "$flow_hash" != "$old_flow" ]; then
  echo "stage_guard $level: flow inputs changed, clearing from the floorplan on"
  find "$results" "$logs" "$reports" -maxdepth 1 -name '[2-6]_*' -exec rm -rf {} + 2>/dev/null || true
else
  echo "stage_guard $level: inputs unchanged"
fi

echo "$synth_hash" >"$results/synth_inputs.md5"
echo "$flow_hash" >"$results/flow_inputs.md5"
