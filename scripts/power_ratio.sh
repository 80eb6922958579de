#!/usr/bin/env bash
# ============================================================================
# power_ratio.sh  Idle and partial standard-cell power against sustained
# ============================================================================
set -u
cd "$(dirname "$0")/.."

selftest=0
case "${1:-}" in
  "")         ;;
  --selftest) selftest=1 ;;
  *)          echo "FAIL power_ratio: unknown option $1 (use --selftest)"; exit 2 ;;
esac

threads=${POWER_THREADS:-3}
out=${POWER_RATIO_OUT:-build/power_ratio}
started=$SECONDS

cannot_run() {
  echo "FAIL power_ratio: $*"
  exit 2
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in yosys verilator sta python3 make timeout; do
  command -v "$tool" >/dev/null || cannot_run "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || cannot_run "FLOW_HOME is not set"

top_results=${TOP_RESULTS:-build/weyburn_rcx/results/asap7/weyburn_rcx/base}
port_results=build/rcx_port/results/asap7/rcx_port/base
top_netlist=$top_results/6_final.v
top_spef=$top_results/6_final.spef
port_netlist=$port_results/6_final.v
port_spef=$port_results/6_final.spef
sdc=${CONSTRAINTS_DIR:-constraints}/weyburn_rcx.func.sdc
cell_models="tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv"
design_json=${DESIGN_JSON:-design.json}
bench=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json") \
  || cannot_run "cannot read the bench files from $design_json"

for file in $top_netlist $top_spef $port_netlist $port_spef $sdc $cell_models $bench \
            scripts/power/cell_models.py scripts/power/power_window.sv \
            scripts/power/measure.tcl; do
  [ -s "$file" ] || cannot_run "$file missing or empty"
done

# The flow may rewrite its results while this runs, so every step reads
# one copy taken now.
views=$out/views
rm -rf "$views"
mkdir -p "$views/weyburn_rcx" "$views/rcx_port"
cp -p "$top_netlist" "$top_spef" "$views/weyburn_rcx/" || cannot_run "cannot copy the top's views"
cp -p "$port_netlist" "$port_spef" "$views/rcx_port/" || cannot_run "cannot copy the partition's views"
echo "power_ratio: $top_netlist ($(date -r "$top_netlist" '+%F %T'))"
echo "power_ratio: $port_netlist ($(date -r "$port_netlist" '+%F %T')) as u_port0 and u_port1"
top_netlist=$views/weyburn_rcx/$(basename "$top_netlist")
top_spef=$views/weyburn_rcx/$(basename "$top_spef")
port_netlist=$views/rcx_port/$(basename "$port_netlist")
port_spef=$views/rcx_port/$(basename "$port_spef")

# Typical corner, with the Vt list of the top's flow settings
libraries=$(make --no-print-directory -f "$FLOW_HOME/Makefile" -C "$FLOW_HOME" \
              DESIGN_CONFIG="$PWD/flow/weyburn_rcx/config.mk" print-TC_NLDM_LIB_FILES 2>/dev/null \
            | sed -n 's/^TC_NLDM_LIB_FILES: *//p')
[ -n "$libraries" ] || cannot_run "no TC_NLDM_LIB_FILES from the platform"
sram_library=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib
for file in $libraries $sram_library; do
  [ -s "$file" ] || cannot_run "$file missing"
done

# ----------------------------------------------------------------------------
# Runs and windows
# ----------------------------------------------------------------------------
# Playback starts at cycle 1,587 in workload and 1,307 in partial, and the
# stream settles at its nominal rate by cycle 2,000. Both windows therefore
# cover the same 3,000 cycles. Idle has its last register read near cycle
# 500 and ends at cycle 4,000. The last two columns say whether each DAC
# port must be valid in every cycle of the window or in none.
#        run        test      first  last  dac0   dac1
runs=(   sustained  workload  3000   6000  every  every
         idle       idle      900    3900  none   none
         partial    partial   3000   6000  every  none )
stride=6

idle_limit_pct=15
partial_limit_pct=55
annotated_limit_pct=95
parasitics_limit_pct=1

run_names=()
for ((k = 0; k < ${#runs[@]}; k += stride)); do
  run_names+=("${runs[k]}")
done

# ----------------------------------------------------------------------------
# Gate-level simulation build
# ----------------------------------------------------------------------------
sim=$out/sim
rm -rf "$sim"
mkdir -p "$sim"

python3 scripts/power/cell_models.py --netlist "$top_netlist" "$port_netlist" \
  --models $cell_models --liberty $libraries --output "$sim/kit_copies.sv" >"$sim/cell_models.log" 2>&1 \
  || cannot_run "no cell models, see $sim/cell_models.log"

# Liberty functions for every other kit cell in use
yosys -q -l "$sim/cells.log" -p "
  read_liberty -ignore_miss_func $libraries
  read_verilog -sv -lib -overwrite $cell_models $sim/kit_copies.sv
  read_verilog $top_netlist $port_netlist
  hierarchy -check -top weyburn_rcx
  delete weyburn_rcx rcx_port =A:blackbox
  write_verilog -noattr $sim/cells.v" >/dev/null 2>&1 \
  || cannot_run "yosys could not write the cell functions, see $sim/cells.log"

# Verilator 5.046 stops with an internal error in V3Localize when the bench
# is built with tracing, and gate optimization off avoids it.
build_started=$SECONDS
timeout 2400 verilator --binary --timing --trace-vcd --trace-underscore -O1 -fno-gate \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "$threads" \
  -Mdir "$sim/obj" -o bench \
  "$sim/cells.v" $cell_models "$sim/kit_copies.sv" \
  "$top_netlist" "$port_netlist" $bench scripts/power/power_window.sv \
  >"$sim/verilator.log" 2>&1 \
  || cannot_run "Verilator could not build the bench, see $sim/verilator.log"
echo "  INFO simulation built in $((SECONDS - build_started)) s"

# ----------------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------------
simulate() {
  local run=$1 test=$2 first=$3 last=$4
  local dir=$out/$run
  rm -rf "$dir"
  mkdir -p "$dir"
  timeout 3600 "$sim/obj/bench" +test=$test +power_first=$first +power_last=$last \
    +power_dump="$dir/activity.vcd" >"$dir/sim.log" 2>&1
}

sim_started=$SECONDS
pids=()
for ((k = 0; k < ${#runs[@]}; k += stride)); do
  simulate "${runs[@]:k:4}" &
  pids+=($!)
done
statuses=()
for pid in "${pids[@]}"; do
  wait "$pid"
  statuses+=($?)
done
echo "  INFO three simulations in $((SECONDS - sim_started)) s"

for ((k = 0; k < ${#runs[@]}; k += stride)); do
  run=${runs[k]}
  dir=$out/$run
  [ "${statuses[k / stride]}" -eq 0 ] || cannot_run "$run: the simulation stopped with an error, see $dir/sim.log"
  closed=$(grep "^POWER WINDOW CLOSED" "$dir/sim.log")
  [ -n "$closed" ] || cannot_run "$run: the simulation ended before its window closed, see $dir/sim.log"
  if grep -q "BENCH FAIL" "$dir/sim.log"; then
    grep -m 3 "BENCH FAIL" "$dir/sim.log"
    cannot_run "$run: the gate-level run differs from the bench, see $dir/sim.log"
  fi
  [ -s "$dir/activity.vcd" ] || cannot_run "$run: empty activity dump"

  # A window that catches the start or the end of playback is not steady.
  cycles=$((runs[k+3] - runs[k+2]))
  for port in 0 1; do
    valid=$(echo "$closed" | sed -n "s/.* dac${port}_valid \([0-9]*\).*/\1/p")
    case ${runs[k+4+port]} in
      every) wanted=$cycles ;;
      none)  wanted=0 ;;
    esac
    [ "$valid" = "$wanted" ] \
      || cannot_run "$run: dac$port valid in ${valid:-no} of $cycles window cycles, expected $wanted"
  done
  echo "  INFO $run: cycles ${runs[k+2]} to ${runs[k+3]}, $(du -m "$dir/activity.vcd" | cut -f1) MB dump"
done

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Writes the POWER line of one dump to DIR/result.txt and fails without it.
measure() {
  local vcd=$1 dir=$2 spefs=${3:-"- $top_spef u_port0 $port_spef u_port1 $port_spef"}
  mkdir -p "$dir"
  rm -f "$dir/result.txt"
  POWER_LIBERTY="$libraries $sram_library" \
  POWER_NETLISTS="$top_netlist $port_netlist" \
  POWER_TOP=weyburn_rcx \
  POWER_SPEF="$spefs" \
  POWER_SDC=$sdc \
  POWER_SCOPE=tb_weyburn_rcx/dut \
  POWER_VCD=$vcd \
  POWER_REPORT=$dir \
    timeout 3600 sta -no_init -no_splash -threads 1 -exit scripts/power/measure.tcl >"$dir/measure.log" 2>&1
  grep "^POWER " "$dir/measure.log" >"$dir/result.txt"
}

measure_started=$SECONDS
pids=()
for run in "${run_names[@]}"; do
  measure "$out/$run/activity.vcd" "$out/$run" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done
echo "  INFO three power analyses in $((SECONDS - measure_started)) s"

for run in "${run_names[@]}"; do
  [ -s "$out/$run/result.txt" ] || cannot_run "$run: no power figure, see $out/$run/measure.log"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# field RESULT NAME prints the value after NAME in a POWER line.
field() {
  awk -v name="$2" '{ for (i = 2; i < NF; i += 2) if ($i == name) print $(i + 1) }' "$1"
}

# judge SUSTAINED IDLE PARTIAL takes three result files and returns 1 on any FAIL.
judge() {
  local failures=0 label file srams total sram macro nets annotated missing percent
  local -A stdcell_mw
  for label in sustained idle partial; do
    case $label in
      sustained) file=$1 ;;
      idle)      file=$2 ;;
      partial)   file=$3 ;;
    esac
    srams=$(field "$file" srams)
    total=$(field "$file" total_w)
    sram=$(field "$file" sram_w)
    macro=$(field "$file" macro_group_w)
    nets=$(field "$file" nets)
    annotated=$(field "$file" nets_annotated)
    missing=$(field "$file" parasitics_missing)
    if [ -z "$srams" ] || [ -z "$total" ] || [ -z "$sram" ] || [ -z "$macro" ] || [ -z "$nets" ] \
       || [ -z "$annotated" ] || [ -z "$missing" ] || [ "$missing" -lt 0 ] || [ "$nets" -eq 0 ]; then
      echo "FAIL power_$label: unreadable result in $file"
      failures=$((failures + 1))
      continue
    fi

    # The SRAMs must be all of the macro group, or another macro hides in the total.
    if [ "$srams" -ne 8 ] || ! awk -v s="$sram" -v m="$macro" 'BEGIN { exit !(s - m <= 1e-4 * m && m - s <= 1e-4 * m) }'; then
      echo "FAIL power_$label: $srams instances of fakeram_256x64 with $sram W against $macro W of macros, expected 8 and equal"
      failures=$((failures + 1))
    fi

    stdcell_mw[$label]=$(awk -v t="$total" -v s="$sram" 'BEGIN { printf "%.4f", (t - s) * 1e3 }')
    echo "FIGURE power_${label}_mw ${stdcell_mw[$label]}"
    echo "FIGURE power_${label}_sram_mw $(awk -v s="$sram" 'BEGIN { printf "%.4f", s * 1e3 }')"

    percent=$(awk -v a="$annotated" -v n="$nets" 'BEGIN { printf "%.1f", 100 * a / n }')
    echo "FIGURE power_${label}_annotated_pct $percent"
    if awk -v p="$percent" -v l="$annotated_limit_pct" 'BEGIN { exit !(p >= l) }'; then
      echo "PASS power_${label}_activity $annotated of $nets nets from the dump ($percent%, at least $annotated_limit_pct%)"
    else
      echo "FAIL power_${label}_activity $annotated of $nets nets from the dump ($percent%, at least $annotated_limit_pct%)"
      failures=$((failures + 1))
    fi

    if ! awk -v m="$missing" -v n="$nets" -v l="$parasitics_limit_pct" 'BEGIN { exit !(100 * m <= l * n) }'; then
      echo "FAIL power_${label}_parasitics $missing of $nets drivers with a load but without parasitics (at most $parasitics_limit_pct%)"
      failures=$((failures + 1))
    else
      echo "PASS power_${label}_parasitics $missing of $nets drivers with a load but without parasitics, $(field "$file" parasitics_unloaded) without a load apart (at most $parasitics_limit_pct%)"
    fi
  done
  [ ${#stdcell_mw[@]} -eq 3 ] || return 1

  local name limit ratio
  if ! awk -v s="${stdcell_mw[sustained]}" 'BEGIN { exit !(s > 0) }'; then
    echo "FAIL power_sustained: standard-cell power is not positive"
    return 1
  fi
  for name in idle partial; do
    case $name in
      idle)    limit=$idle_limit_pct ;;
      partial) limit=$partial_limit_pct ;;
    esac
    ratio=$(awk -v v="${stdcell_mw[$name]}" -v s="${stdcell_mw[sustained]}" 'BEGIN { printf "%.1f", 100 * v / s }')
    echo "FIGURE power_${name}_ratio_pct $ratio"
    if awk -v r="$ratio" -v l="$limit" 'BEGIN { exit !(r <= l) }'; then
      echo "PASS ${name}_power $ratio% (at most $limit%)"
    else
      echo "FAIL ${name}_power $ratio% (at most $limit%)"
      failures=$((failures + 1))
    fi
  done
  [ $failures -eq 0 ]
}

judge "$out/sustained/result.txt" "$out/idle/result.txt" "$out/partial/result.txt"
verdict=$?
echo "  INFO $((SECONDS - started)) s, files in $out"

if [ $selftest -eq 0 ]; then
  [ $verdict -eq 0 ] || { echo "FAIL power_ratio"; exit 1; }
  echo "PASS power_ratio"
  exit 0
fi
echo "  INFO the design as given $([ $verdict -eq 0 ] && echo passes || echo fails)"

# ----------------------------------------------------------------------------
# Wrong inputs
# ----------------------------------------------------------------------------
# Idle and sustained activity swapped must fail the idle ratio, a dump that
# holds no value changes must fail on annotation, and a netlist read without
# the partitions' SPEF must fail on parasitics.
echo "power_ratio selftest: idle and sustained activity swapped"
swapped=$(judge "$out/idle/result.txt" "$out/sustained/result.txt" "$out/partial/result.txt")
echo "$swapped" | sed 's/^/  /'
echo "$swapped" | grep -q "^FAIL idle_power" \
  || { echo "FAIL power_ratio selftest: swapped activity passed the idle ratio"; exit 1; }

echo "power_ratio selftest: idle dump cut after its header"
empty=$out/selftest_empty
mkdir -p "$empty"
sed '/\$enddefinitions/q' "$out/idle/activity.vcd" >"$empty/activity.vcd"
measure "$empty/activity.vcd" "$empty"
if [ -s "$empty/result.txt" ]; then
  cut_result=$(judge "$out/sustained/result.txt" "$empty/result.txt" "$out/partial/result.txt")
  echo "$cut_result" | sed 's/^/  /'
  echo "$cut_result" | grep -q "^FAIL power_idle_activity" \
    || { echo "FAIL power_ratio selftest: a dump without value changes passed"; exit 1; }
else
  echo "  no power figure from the cut dump, which fails the check, see $empty/measure.log"
fi
echo "power_ratio selftest: idle dump measured without the partitions' parasitics"
bare=$out/selftest_bare
measure "$out/idle/activity.vcd" "$bare" "- $top_spef"
[ -s "$bare/result.txt" ] || { echo "FAIL power_ratio selftest: no power figure without the partitions' SPEF, see $bare/measure.log"; exit 1; }
bare_result=$(judge "$out/sustained/result.txt" "$bare/result.txt" "$out/partial/result.txt")
echo "$bare_result" | sed 's/^/  /'
echo "$bare_result" | grep -q "^FAIL power_idle_parasitics" \
  || { echo "FAIL power_ratio selftest: missing partition parasitics passed"; exit 1; }
echo "PASS power_ratio selftest: all three wrong inputs failed"
