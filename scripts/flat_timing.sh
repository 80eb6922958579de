#!/usr/bin/env bash
# ============================================================================
# flat_timing.sh  Flat timing of both levels by mode and corner
# ============================================================================
set -u
cd "$(dirname "$0")/.."

selftest=0
modes=()
corners=()
for word in "$@"; do
  case $word in
    --selftest)  selftest=1 ;;
    func|shift)  modes+=("$word") ;;
    slow|fast)   corners+=("$word") ;;
    *)           echo "FAIL flat_timing: unknown argument $word (use [--selftest] [func|shift ...] [slow|fast ...])"; exit 2 ;;
  esac
done
[ ${#modes[@]} -gt 0 ] || modes=(func shift)
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)

threads=${FLAT_TIMING_THREADS:-2}
out=${FLAT_TIMING_OUT:-build/flat_timing}
mkdir -p "$out"

command -v sta >/dev/null || { echo "FAIL flat_timing: sta not found"; exit 2; }
command -v timeout >/dev/null || { echo "FAIL flat_timing: timeout not found"; exit 2; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# One session per mode and corner. A session passes only when sta exits
# cleanly and its last verdict line is a PASS.
run_session() {
  local mode=$1 corner=$2 name=$3
  local log=$out/$name.log
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out/$name \
    timeout 1800 sta -no_init -no_splash -threads "$threads" -exit scripts/flat_timing.tcl >"$log" 2>&1
  local status=$?
  grep -E '^(FIGURE|PASS|FAIL) ' "$log"
  local verdict
  verdict=$(grep -E "^(PASS|FAIL) flat_timing $mode $corner" "$log" | tail -n 1)
  if [ "$status" -eq 0 ] && [ "${verdict%% *}" = PASS ]; then
    return 0
  fi
  [ -n "$verdict" ] || echo "FAIL flat_timing $mode $corner: sta ended with status $status before its verdict, log in $log"
  return 1
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
if [ $selftest -eq 1 ]; then
  failed=0

  missing=$(FLAT_PORT_SPEF=$out/selftest/missing.spef run_session func slow selftest_missing)
  echo "$missing" | sed 's/^/  /'
  if echo "$missing" | grep -q '^FAIL input func slow .*missing.spef not found'; then
    echo "PASS flat_timing selftest: missing partition SPEF was caught"
  else
    echo "FAIL flat_timing selftest: missing partition SPEF was not caught"
    failed=1
  fi

  tight=$(FLAT_SDC=tests/cases/flat_timing_tight.sdc FLAT_INSERTION_LIMIT_PS=100 \
    run_session func slow selftest_tight)
  status=$?
  echo "$tight" | sed 's/^/  /'
  if [ $status -ne 0 ] \
    && echo "$tight" | grep -q '^FAIL setup func slow' \
    && echo "$tight" | grep -q '^FAIL insertion func slow' \
    && echo "$tight" | grep -q '^FIGURE skew_ps func slow'; then
    echo "PASS flat_timing selftest: unmet setup and a 100 ps insertion limit were caught"
  else
    echo "FAIL flat_timing selftest: unmet setup or a 100 ps insertion limit was not caught"
    failed=1
  fi
  exit $failed
fi

# ----------------------------------------------------------------------------
# Modes and corners
# ----------------------------------------------------------------------------
sessions=0
failed=0
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    sessions=$((sessions + 1))
    run_session "$mode" "$corner" "${mode}_$corner" || failed=$((failed + 1))
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL flat_timing: $failed of $sessions sessions failed"
  exit 1
fi
echo "PASS flat_timing: $sessions sessions"
