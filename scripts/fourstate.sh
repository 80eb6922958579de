#!/usr/bin/env bash
# ============================================================================
# fourstate.sh  Four-state reset simulation of weyburn_rcx in Icarus
# ============================================================================
set -u
cd "$(dirname "$0")/.."

mode=rtl
case "${1:-}" in
  "")           ;;
  --elaborated) mode=elaborated ;;
  --selftest)   mode=selftest ;;
  *)            echo "FAIL fourstate: unknown option $1 (use --elaborated or --selftest)"; exit 2 ;;
esac

out=${FOURSTATE_OUT:-build/own_checks/fourstate}/$mode
mkdir -p "$out"

fail() {
  echo "FAIL fourstate $mode: $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Tools and sources
# ----------------------------------------------------------------------------
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
  || fail "cannot read the file list from design.json"

# A patched copy of the RTL keeps the file names of rtl/.
if [ -n "${FOURSTATE_RTL:-}" ]; then
  rtl=$(for file in $rtl; do printf '%s ' "$FOURSTATE_RTL/$(basename "$file")"; done)
fi

models="tb/models/fakeram_256x64.sv tb/models/asap7_cells.sv"
bench=tb/fourstate/tb_fourstate.sv
stub=tests/cases/fourstate_dac1_x.sv

for file in $rtl $models $bench $stub; do
  [ -f "$file" ] || fail "$file missing"
done

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
case $mode in
  rtl)
    design=$rtl
    ;;

  # Yosys turns every if into a mux, so an X condition gives X here where
  # Icarus would take the else branch of the RTL. This run is the stricter one.
  elaborated)
    command -v yosys >/dev/null || fail "yosys not found"
    yosys -q -l "$out/elaborate.log" -p "
      read_verilog -sv -lib $models
      read_slang --threads 1 $rtl --top weyburn_rcx
      hierarchy -top weyburn_rcx
      proc
      opt_clean
      write_verilog -noattr $out/weyburn_rcx.v" >/dev/null 2>&1 \
      || fail "Yosys could not elaborate the RTL, see $out/elaborate.log"
    design=$out/weyburn_rcx.v
    ;;

  selftest)
    design=$stub
    ;;
esac

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
# Icarus stops at the first phase that has errors, so a clean parse can still
# reveal elaboration errors on the next run.
echo "  INFO    $(iverilog -V 2>&1 | head -n 1)"
if ! iverilog -g2012 -o "$out/sim.vvp" -s tb_fourstate $design $models $bench >"$out/compile.log" 2>&1; then
  awk -F: '/^[^ ]+:[0-9]+: (error|sorry|syntax error)/ && !seen[$1 ":" $2]++' "$out/compile.log" \
    | sort -t: -k1,1 -k2,2n | sed 's/^/  /'
  fail "Icarus cannot compile the design, constructs listed above, log in $out/compile.log"
fi

# ----------------------------------------------------------------------------
# Simulate
# ----------------------------------------------------------------------------
timeout 600 vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1
status=$?
grep -E '^(FAULT|INFO)' "$out/sim.log" | sed 's/^/  /'
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)' "$out/sim.log" | tail -n 1)

[ "$status" -eq 0 ] || fail "vvp ended with status $status, log in $out/sim.log"
[ -n "$verdict" ] || fail "no verdict in $out/sim.log"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if [ "$mode" = selftest ]; then
  case $verdict in
    "FOURSTATE FAIL"*dac1_valid*) echo "PASS fourstate selftest: stand-in with dac1_valid unreset was caught" ;;
    *)                            fail "stand-in with dac1_valid unreset not caught: $verdict" ;;
  esac
  exit 0
fi

case $verdict in
  "FOURSTATE PASS"*) echo "PASS fourstate $mode: ${verdict#FOURSTATE PASS }" ;;
  *)                 fail "${verdict#FOURSTATE FAIL }" ;;
esac
