#!/usr/bin/env bash
# ============================================================================
# signoff_eco1.sh  Sign-off run and own checks on the ECO 1 top
# ============================================================================
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-8}
out=build/signoff_eco1
mkdir -p "$out"
failed=()

step() {
  local name=$1
  shift
  local log=$out/$name.log
  echo "== $name"
  if "$@" >"$log" 2>&1; then
    echo "PASS  $name"
  else
    echo "FAIL  $name, see $log"
    failed+=("$name")
  fi
  grep -E "^(SIGNOFF|PASS|FAIL|FIGURE)" "$log" | tail -n 40 | sed 's/^/      /'
}

top_results=build/weyburn_rcx/results/asap7/weyburn_rcx/eco1
release_results=build/weyburn_rcx/results/asap7/weyburn_rcx/base
port_results=build/rcx_port/results/asap7/rcx_port/base
constraints=build/eco1/src/constraints

# ----------------------------------------------------------------------------
# Signoff of the ECO top
# ----------------------------------------------------------------------------
# The partition stays that of release 1.0, so its run is not repeated here.
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
step signoff_weyburn_rcx_eco1 signoff run signoff/weyburn_rcx_eco1.toml -j "$threads" "${record[@]}"

# ----------------------------------------------------------------------------
# Own checks on the ECO database
# ----------------------------------------------------------------------------
for mode in func shift; do
  for corner in slow fast; do
    step "flat_timing_${mode}_$corner" env TOP_RESULTS=$top_results CONSTRAINTS_DIR=$constraints \
      FLAT_TIMING_OUT=build/flat_timing_eco1 bash scripts/flat_timing.sh "$mode" "$corner"
  done
done
step scan_flush   env SCAN_FLUSH_OUT=build/scan_work/flush_eco1 \
                    bash scripts/scan_flush.sh weyburn_rcx "$top_results/6_final.v" "$port_results/6_final.v"
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
step power_report env TOP_RESULTS=$top_results CONSTRAINTS_DIR=$constraints DESIGN_JSON=build/eco1/src/design.json \
                    TOP_SIGNOFF=build/signoff/weyburn_rcx_eco1 POWER_REPORT_OUT=build/power_report_eco1 \
                    bash scripts/power_report.sh "$commit" "$commit"
step check_views  env TOP_RESULTS=$top_results CONSTRAINTS_DIR=$constraints VIEW_OUT=build/check_views_eco1 \
                    bash scripts/check_views.sh build/handoff_eco1
step fourstate    env FOURSTATE_RTL=build/eco1/src/rtl FOURSTATE_OUT=build/own_checks/fourstate_eco1 \
                    bash scripts/fourstate.sh --elaborated
step targets      env TOP_DB="$top_results/6_final.odb" PORT_DB="$port_results/6_final.odb" \
                    openroad -no_init -exit -threads 2 scripts/check_targets.tcl

# The ECO keeps the floorplan of release 1.0 and has no floorplan database
# of its own, so the utilization at the entry to placement is read from
# release 1.0. Every other item is judged on the ECO's final database.
step floorplan    env TOP_RESULTS=$release_results PORT_RESULTS=$port_results PLACED_ODB="$top_results/6_final.odb" \
                    openroad -exit -no_init -threads "$threads" scripts/check_floorplan.tcl

# An own check passes with a row of signoff/pending as OPEN, as signoff does,
# so those rows are listed again here and the design is not signed off.
open_items=$(grep -h "^OPEN" "$out"/*.log | sort -u)
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
if [ -n "$open_items" ]; then
  echo "$open_items"
  echo "every step passed, with open items in signoff/pending: not signed off"
  exit 0
fi
echo "every step passed and nothing is open: signed off"
