#!/usr/bin/env bash
# ============================================================================
# scan_flush.sh  Scan shift simulation through every chain
# ============================================================================
set -u
cd "$(dirname "$0")/.."

selftest=0
if [ "${1:-}" = --selftest ]; then
  selftest=1
  shift
fi
if [ $# -lt 2 ]; then
  echo "usage: scripts/scan_flush.sh [--selftest] TOP NETLIST..."
  echo "FAIL scan_flush: no design given"
  exit 2
fi
top=$1
shift
netlists=("$@")

threads=${SCAN_FLUSH_THREADS:-4}
flush_tool=scripts/scan/flush.py
work=${SCAN_FLUSH_OUT:-build/scan_work/flush}
out=$work/$top
[ $selftest -eq 1 ] && out=$work/${top}_selftest

cannot_run() {
  echo "FAIL scan_flush $top: $*"
  exit 2
}

# ----------------------------------------------------------------------------
# Tools and libraries
# ----------------------------------------------------------------------------
for tool in yosys verilator python3 timeout; do
  command -v "$tool" >/dev/null || cannot_run "$tool not found"
done
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || cannot_run "$netlist missing"
done
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"

# Functions are the same at every corner, so the typical views serve.
libraries=()
for family in AO OA SIMPLE INVBUF SEQ; do
  for vt in LVT RVT SLVT; do
    found=$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$found" ] || cannot_run "no TT Liberty for $family $vt"
    libraries+=("$found")
  done
done

# ----------------------------------------------------------------------------
# One flush
# ----------------------------------------------------------------------------
# Returns 0 when every chain passes, 1 on a failing chain, 2 when the run
# itself breaks down.
flush() {
  local dir=$1
  shift
  local designs=("$@")
  local started=$SECONDS
  rm -rf "$dir"
  mkdir -p "$dir"

  python3 $flush_tool models --output "$dir/models.v" --liberty "${libraries[@]}" \
    --netlist "${designs[@]}" >"$dir/models.log" 2>&1 \
    || { cat "$dir/models.log"; return 2; }

  # Cells as black boxes, for the trace
  yosys -q -l "$dir/structure.log" -p "
    read_liberty -lib ${libraries[*]}
    read_verilog -lib -overwrite $dir/models.v
    read_verilog ${designs[*]}
    hierarchy -check -top $top
    flatten
    write_json $dir/structure.json" >/dev/null 2>&1 \
    || { echo "  yosys could not read the netlist, see $dir/structure.log"; return 2; }

  python3 $flush_tool trace --json "$dir/structure.json" --top "$top" \
    --output "$dir/chains.json" >"$dir/trace.log" 2>&1 \
    || { cat "$dir/trace.log"; return 2; }

  # Cells with their Liberty functions, flattened for Verilator
  yosys -q -l "$dir/flatten.log" -p "
    read_liberty -ignore_miss_func ${libraries[*]}
    read_verilog -overwrite -noblackbox $dir/models.v
    read_verilog ${designs[*]}
    hierarchy -check -top $top
    flatten
    opt_clean
    write_verilog -noattr $dir/flat.v" >/dev/null 2>&1 \
    || { echo "  yosys could not build the simulation netlist, see $dir/flatten.log"; return 2; }

  python3 $flush_tool bench --chains "$dir/chains.json" --pattern "$PWD/$dir/pattern.txt" \
    --samples "$PWD/$dir/samples.txt" --output "$dir/bench.sv" >"$dir/bench.log" 2>&1 \
    || { cat "$dir/bench.log"; return 2; }

  timeout 1800 verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style \
    --top-module scan_flush_bench -j "$threads" -Mdir "$dir/obj" -o bench \
    "$dir/flat.v" "$dir/bench.sv" >"$dir/verilator.log" 2>&1 \
    || { echo "  Verilator could not build the bench, see $dir/verilator.log"; return 2; }

  timeout 1200 "$dir/obj/bench" >"$dir/sim.log" 2>&1 \
    || { echo "  simulation stopped, see $dir/sim.log"; return 2; }
  grep -q "^FLUSH DONE" "$dir/sim.log" || { echo "  no end of simulation in $dir/sim.log"; return 2; }

  python3 $flush_tool compare --chains "$dir/chains.json" --pattern "$dir/pattern.txt" \
    --samples "$dir/samples.txt" --log "$dir/sim.log"
  local status=$?
  echo "  INFO $((SECONDS - started)) s, files in $dir"
  [ $status -le 1 ] || return 2
  return $status
}

# ----------------------------------------------------------------------------
# Design as given
# ----------------------------------------------------------------------------
echo "scan flush $top: ${netlists[*]}"
flush "$out/design" "${netlists[@]}"
status=$?
[ $status -eq 2 ] && cannot_run "flush could not run"

# Chains of one clock within 20% of the longest
pending=${PENDING_FILE:-signoff/pending}
[ -f "$pending" ] || pending=""
python3 $flush_tool balance --chains "$out/design/chains.json" --pending "$pending"
balance=$?
[ $balance -le 1 ] || cannot_run "balance could not be judged"

if [ $selftest -eq 0 ]; then
  [ $status -eq 0 ] || { echo "FAIL scan_flush $top: a chain does not shift, see above"; exit 1; }
  [ $balance -eq 0 ] || { echo "FAIL scan_flush $top: chains of one clock are out of balance"; exit 1; }
  echo "PASS scan_flush $top"
  exit 0
fi

# ----------------------------------------------------------------------------
# Broken copies
# ----------------------------------------------------------------------------
# Each copy changes one netlist, the first that holds what the fault needs,
# and must fail with a verdict, not stop short of one. The top holds no
# plain follower, so a run is broken in the partition.
[ $status -eq 0 ] || cannot_run "the unbroken design fails, so the selftest proves nothing"
for kind in scan-in run gate; do
  broken=$out/broken_$kind.v
  designs=()
  for position in "${!netlists[@]}"; do
    note=$(python3 $flush_tool break --kind $kind --netlist "${netlists[$position]}" --json "$out/design/structure.json" \
      --chains "$out/design/chains.json" --output "$broken") || continue
    designs=("${netlists[@]}")
    designs[$position]=$broken
    break
  done
  [ ${#designs[@]} -gt 0 ] || cannot_run "could not break a copy ($kind): $note"
  echo "scan flush $top, broken copy: $note"
  flush "$out/$kind" "${designs[@]}"
  case $? in
    0) echo "FAIL scan_flush $top selftest: broken copy ($kind) passed"; exit 1 ;;
    2) cannot_run "broken copy ($kind) could not be flushed" ;;
  esac
done
# The longest chain of a clock with several, one third longer on paper
python3 - "$out/design/chains.json" "$out/unbalanced.json" <<'PYTHON'
import json, sys
summary = json.load(open(sys.argv[1]))
clocks = {}
for chain in summary["chains"]:
    clocks.setdefault(chain["clock"], []).append(chain)
longest = max((c for group in clocks.values() if len(group) > 1 for c in group), key=lambda c: c["length"])
longest["length"] = longest["length"] * 4 // 3
json.dump(summary, open(sys.argv[2], "w"))
PYTHON
[ $? -eq 0 ] || cannot_run "could not write the unbalanced chain list"
echo "scan flush $top, unbalanced chain list"
python3 $flush_tool balance --chains "$out/unbalanced.json"
case $? in
  0) echo "FAIL scan_flush $top selftest: unbalanced chains passed"; exit 1 ;;
  1) ;;
  *) cannot_run "balance could not judge the unbalanced chain list" ;;
esac
echo "PASS scan_flush $top selftest: the unbroken design passed and every broken copy failed"
