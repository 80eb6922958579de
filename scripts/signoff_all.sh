#!/usr/bin/env bash
# ============================================================================
# signoff_all.sh  Whole sign-off runs and own checks on the layout
# ============================================================================
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${THREADS:-8}
out=build/signoff_all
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

top_results=build/weyburn_rcx/results/asap7/weyburn_rcx/base
port_results=build/rcx_port/results/asap7/rcx_port/base

# ----------------------------------------------------------------------------
# signoff at each level
# ----------------------------------------------------------------------------
# The partition first, because the top's check of levels reads its run, and
# the hand-off views before the top, whose run compares them with views/.
# RECORD=1 writes both runs' figures into runs/signoff.csv instead of
# comparing them with it.
record=()
[ "${RECORD:-0}" = 1 ] && record=(--record)
step signoff_rcx_port    signoff run signoff/rcx_port.toml -j "$threads" "${record[@]}"
step handoff             make handoff
step signoff_weyburn_rcx signoff run signoff/weyburn_rcx.toml -j "$threads" "${record[@]}"

# ----------------------------------------------------------------------------
# Own checks on the routed databases
# ----------------------------------------------------------------------------
for mode in func shift; do
  for corner in slow fast; do
    step "flat_timing_${mode}_$corner" bash scripts/flat_timing.sh "$mode" "$corner"
  done
done
step scan_flush   bash scripts/scan_flush.sh weyburn_rcx "$top_results/6_final.v" "$port_results/6_final.v"
# The power report measures the three workloads through power_ratio.sh and
# names both databases by the commit they were built from.
commit=$(git rev-parse --short HEAD 2>/dev/null || echo unknown)
step power_report bash scripts/power_report.sh "$commit" "$commit"
step check_views  bash scripts/check_views.sh build/handoff
step fourstate    bash scripts/fourstate.sh --elaborated
step targets      env TOP_DB="$top_results/6_final.odb" PORT_DB="$port_results/6_final.odb" \
                    openroad -no_init -exit -threads 2 scripts/check_targets.tcl
step floorplan    make weyburn_rcx_check TOP_THREADS="$threads"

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
