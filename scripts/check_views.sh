#!/usr/bin/env bash
# ============================================================================
# check_views.sh  Hand-off Liberty views against flat timing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

selftest=0
views=build/handoff
for word in "$@"; do
  case $word in
    --selftest) selftest=1 ;;
    -*)         echo "FAIL check_views: unknown option $word (use [--selftest] [VIEW_FOLDER])"; exit 2 ;;
    *)          views=$word ;;
  esac
done

threads=${VIEW_THREADS:-2}
out=${VIEW_OUT:-build/check_views}
mkdir -p "$out"

command -v sta >/dev/null || { echo "FAIL check_views: sta not found"; exit 2; }
command -v timeout >/dev/null || { echo "FAIL check_views: timeout not found"; exit 2; }
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# session SIDE CORNER LIBERTY NAME runs one sta session and prints its
# verdict lines. The flat side must end with its table written.
session() {
  local side=$1 corner=$2 liberty=$3 name=$4
  local log=$out/$name.log
  VIEW_SIDE=$side VIEW_CORNER=$corner VIEW_LIBERTY=$liberty VIEW_OUT=$out \
    timeout 1800 sta -no_init -no_splash -threads "$threads" -exit scripts/check_views.tcl >"$log" 2>&1
  local status=$?
  grep -E '^(FIGURE|PASS|FAIL) .*check_views|^FIGURE view_' "$log"
  if [ "$side" = flat ]; then
    [ $status -eq 0 ] && [ -s "$out/flat_$corner.txt" ] && return 0
    echo "FAIL check_views $corner: the flat session ended with status $status, log in $log"
    return 2
  fi
  [ $status -eq 0 ] && grep -q "^PASS check_views $corner" "$log" && return 0
  grep -q "^FAIL check_views $corner" "$log" \
    || echo "FAIL check_views $corner: the view session ended with status $status, log in $log"
  return 1
}

# check CORNER LIBERTY compares one view with flat timing at that corner.
check() {
  local corner=$1 liberty=$2
  rm -f "$out/flat_$corner.txt"
  session flat "$corner" "" "flat_$corner" || return 2
  session view "$corner" "$liberty" "view_$corner"
}

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
# The FF view against flat timing at SS must fail on figures that the SS
# view meets, and a missing view must fail before any comparison.
if [ $selftest -eq 1 ]; then
  failed=0
  for corner in slow fast; do
    [ -s "$views/weyburn_rcx_$corner.lib" ] || { echo "FAIL check_views selftest: $views/weyburn_rcx_$corner.lib missing"; exit 2; }
  done

  echo "check_views selftest: the SS view against flat timing at SS"
  check slow "$views/weyburn_rcx_slow.lib" | sed 's/^/  /'
  [ -s "$out/compare_slow.txt" ] || { echo "FAIL check_views selftest: no comparison of the SS view"; exit 2; }
  cp "$out/compare_slow.txt" "$out/selftest_right.txt"
  met=$(awk '$NF == "ok" && ($2 == "late" || $2 == "setup") { print $1, $2 }' "$out/selftest_right.txt" | sort)

  echo "check_views selftest: the FF view against flat timing at SS"
  session view slow "$views/weyburn_rcx_fast.lib" view_slow_swapped | sed 's/^/  /'
  cp "$out/compare_slow.txt" "$out/selftest_swapped.txt"
  missed=$(awk '$NF == "FAIL" { print $1, $2 }' "$out/selftest_swapped.txt" | sort)
  caught=$(comm -12 <(echo "$met") <(echo "$missed") | wc -l)
  if [ -n "$met" ] && [ "$caught" -gt 0 ]; then
    echo "  caught: $caught late and setup figures met by the SS view fail with the FF view"
  else
    echo "  not caught"
    failed=1
  fi

  echo "check_views selftest: a view that is not there"
  missing=$(session view slow "$out/selftest_missing.lib" selftest_missing)
  status=$?
  echo "$missing" | sed 's/^/  /'
  if [ $status -ne 0 ] && echo "$missing" | grep -q "^FAIL check_views slow: .*selftest_missing.lib not found"; then
    echo "  caught"
  else
    echo "  not caught"
    failed=1
  fi

  [ $failed -eq 0 ] || { echo "FAIL check_views selftest"; exit 1; }
  echo "PASS check_views selftest: both wrong inputs failed"
  exit 0
fi

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
failed=0
for corner in slow fast; do
  liberty=$views/weyburn_rcx_$corner.lib
  if [ ! -s "$liberty" ]; then
    echo "FAIL check_views $corner: $liberty missing"
    failed=$((failed + 1))
    continue
  fi
  check $corner "$liberty" || failed=$((failed + 1))
done

if [ $failed -ne 0 ]; then
  echo "FAIL check_views: $failed of 2 views differ from flat timing or could not be checked"
  exit 1
fi
echo "PASS check_views: both views agree with flat timing at the ports"
