#!/usr/bin/env bash
# ============================================================================
# ci_checks.sh  Checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export TMPDIR=/tmp
threads=${CI_THREADS:-8}
mkdir -p build/ci
passed=0
failed=0

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 30 "$log" | sed 's/^/      /'
  fi
}

# ----------------------------------------------------------------------------
# Sources, model and generated files
# ----------------------------------------------------------------------------
step lock          signoff lock
step model         python3 model/test_model.py
step tables        bash -c 'python3 model/gen_tables.py build/ci/rcx_tables_pkg.sv && diff -u rtl/rcx_tables_pkg.sv build/ci/rcx_tables_pkg.sv'

# ----------------------------------------------------------------------------
# Function: bench, coverage and mutants, then the partition where it stands
# ----------------------------------------------------------------------------
step bench_top     signoff run signoff/weyburn_rcx.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_top
step bench_port    signoff run signoff/rcx_port.toml --only lock,design,bench,coverage -j "$threads" --out build/ci/signoff_port
step eco_src      make eco_src
step bench_eco1    signoff run signoff/weyburn_rcx_eco1.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/ci/signoff_eco1
step fourstate     bash scripts/fourstate.sh --elaborated
step fourstate_selftest bash scripts/fourstate.sh --selftest

# ----------------------------------------------------------------------------
# Partition through global placement
# ----------------------------------------------------------------------------
step port_gpl      make rcx_port_gpl RCX_PORT_THREADS="$threads"
step port_checks   make rcx_port_gplcheck RCX_PORT_THREADS="$threads"
step port_early    make rcx_port_early RCX_PORT_THREADS="$threads"
step port_floorplan make rcx_port_check RCX_PORT_THREADS="$threads"

# ----------------------------------------------------------------------------
# Top level through global placement on the placed partition's views
# ----------------------------------------------------------------------------
step top_synth     make weyburn_rcx_synth TOP_THREADS="$threads"
step top_gpl       make weyburn_rcx_gpl TOP_THREADS="$threads"
step top_checks    make weyburn_rcx_gplcheck TOP_THREADS="$threads"
step top_check     make weyburn_rcx_check TOP_THREADS="$threads"
step check_selftest make floorplan_check_selftest TOP_THREADS="$threads"
step top_early     make weyburn_rcx_early TOP_THREADS="$threads"

# ----------------------------------------------------------------------------
# Gated flops and Vt share on the synthesized netlists
# ----------------------------------------------------------------------------
step targets       openroad -no_init -exit -threads 2 scripts/check_targets.tcl
step targets_selftest bash -c '
  TOP_DB=build/weyburn_rcx/results/asap7/weyburn_rcx/base/1_synth.odb FAULT_ODB=build/ci/targets_bad_top.odb \
    openroad -no_init -exit tests/cases/targets_bad_top.tcl || exit 1
  if TOP_DB=build/ci/targets_bad_top.odb openroad -no_init -exit -threads 2 scripts/check_targets.tcl >build/ci/targets_bad.txt 2>&1; then
    echo "the ungated partition and SLVT inverters were not caught"
    exit 1
  fi
  grep -E "FAIL +(port_clock_gates|flops_gated)" build/ci/targets_bad.txt'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
