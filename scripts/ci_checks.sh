#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh  Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
threads=${CI_THREADS:-$(nproc)}
mkdir -p build/ci
rm -f build/ci/*.result

# Three groups run side by side within the threads: the top's bench with
# its mutants and the partition's bench with its mutants, which both spread
# well, and the flow, whose synthesis is mostly a single thread. Each bench
# takes two fifths of the threads and the flow the rest.
bench_threads=$((threads * 2 / 5))
[ "$bench_threads" -ge 1 ] || bench_threads=1
port_threads=$bench_threads
flow_threads=$((threads - bench_threads - port_threads))
[ "$flow_threads" -ge 1 ] || flow_threads=1

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS  $name ($((SECONDS - start)) s)" >build/ci/$name.result
  else
    {
      echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 30 "$log" | sed 's/^/      /'
    } >build/ci/$name.result
  fi
  cat build/ci/$name.result
}

# ----------------------------------------------------------------------------
# Sources, model, bench, coverage and mutants
# ----------------------------------------------------------------------------
function_checks() {
  step lock          signoff lock
  step model         python3 model/test_model.py
  step tables        bash -c 'python3 model/gen_tables.py build/ci/rcx_tables_pkg.sv && diff -u rtl/rcx_tables_pkg.sv build/ci/rcx_tables_pkg.sv'
  step bench_top     signoff run signoff/weyburn_rcx.toml --only lock,design,bench,coverage,mutants -j "$bench_threads" --out build/ci/signoff_top
  step fourstate     bash scripts/fourstate.sh --elaborated
  step fourstate_selftest bash scripts/fourstate.sh --selftest
}

# ----------------------------------------------------------------------------
# Partition through global placement, then the top on its views
# ----------------------------------------------------------------------------
flow_checks() {
  step port_gpl      make rcx_port_gpl RCX_PORT_THREADS="$flow_threads"
  step port_checks   make rcx_port_gplcheck RCX_PORT_THREADS="$flow_threads"
  step port_early    make rcx_port_early RCX_PORT_THREADS="$flow_threads"
  step port_floorplan make rcx_port_check RCX_PORT_THREADS="$flow_threads"

  step top_synth     make weyburn_rcx_synth TOP_THREADS="$flow_threads"
  step top_gpl       make weyburn_rcx_gpl TOP_THREADS="$flow_threads"
  step top_checks    make weyburn_rcx_gplcheck TOP_THREADS="$flow_threads"
  step top_check     make weyburn_rcx_check TOP_THREADS="$flow_threads"
  step check_selftest make floorplan_check_selftest TOP_THREADS="$flow_threads"
  step top_early     make weyburn_rcx_early TOP_THREADS="$flow_threads"

  # gated flops and Vt share on the synthesized netlists
  step targets       openroad -no_init -exit -threads 2 scripts/check_targets.tcl
  step targets_selftest bash -c '
    TOP_DB=build/weyburn_rcx/results/asap7/weyburn_rcx/base/1_synth.odb FAULT_ODB=build/ci/targets_bad_top.odb \
      openroad -no_init -exit tests/cases/targets_bad_top.tcl || exit 1
    if TOP_DB=build/ci/targets_bad_top.odb openroad -no_init -exit -threads 2 scripts/check_targets.tcl >build/ci/targets_bad.txt 2>&1; then
      echo "the ungated partition and SLVT inverters were not caught"
      exit 1
    fi
    grep -E "FAIL +(port_clock_gates|flops_gated)" build/ci/targets_bad.txt'
}

# ----------------------------------------------------------------------------
# Partition bench and unit benches
# ----------------------------------------------------------------------------
port_checks() {
  step bench_port    signoff run signoff/rcx_port.toml --only lock,design,bench,coverage,mutants -j "$port_threads" --out build/ci/signoff_port
  step unit_port     python3 tests/unit/port/run.py
  step unit_top      bash tests/unit/top/run.sh
}

start=$SECONDS
function_checks &
function_pid=$!
port_checks &
port_pid=$!
flow_checks &
flow_pid=$!
wait "$function_pid" "$port_pid" "$flow_pid"

passed=$(cat build/ci/*.result | grep -c '^PASS')
failed=$(cat build/ci/*.result | grep -c '^FAIL')
echo "wall time $((SECONDS - start)) s"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 21 ]
