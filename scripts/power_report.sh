#!/usr/bin/env bash
# ============================================================================
# power_report.sh  Power and IR drop report of both levels
# ============================================================================
set -u
cd "$(dirname "$0")/.."

usage="use [--report-only | --selftest] TOP_RUN PORT_RUN, for example T08 P05"
measure=1
selftest=0
labels=()
for word in "$@"; do
  case $word in
    --report-only) measure=0 ;;
    --selftest)    measure=0; selftest=1 ;;
    -*)            echo "FAIL power_report: unknown option $word ($usage)"; exit 2 ;;
    *)             labels+=("$word") ;;
  esac
done
if [ $selftest -eq 1 ] && [ ${#labels[@]} -eq 0 ]; then
  labels=(top port)
fi
[ ${#labels[@]} -eq 2 ] || { echo "FAIL power_report: name the runs of both databases ($usage)"; exit 2; }

cannot_run() {
  echo "FAIL power_report: $*"
  exit 2
}

started=$SECONDS
out=${POWER_REPORT_OUT:-build/power_report}
mkdir -p "$out" || cannot_run "cannot make $out"
out=$(cd "$out" && pwd)

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
command -v python3 >/dev/null || cannot_run "python3 not found"

top_results=${TOP_RESULTS:-build/weyburn_rcx/results/asap7/weyburn_rcx/base}
port_results=build/rcx_port/results/asap7/rcx_port/base
top_signoff=${TOP_SIGNOFF:-build/signoff/weyburn_rcx}
port_signoff=build/signoff/rcx_port

for file in $top_results/6_final.odb $top_results/6_final.v $top_results/6_final.spef \
            $port_results/6_final.odb $port_results/6_final.v $port_results/6_final.spef \
            $top_signoff/report.json $port_signoff/report.json \
            scripts/power_ratio.sh scripts/power/report.py; do
  [ -s "$file" ] || cannot_run "$file missing or empty"
done

# ----------------------------------------------------------------------------
# Standard-cell power by workload
# ----------------------------------------------------------------------------
# power_ratio.sh keeps its files in build/power_ratio of the checkout that
# holds it. It runs here in a tree of links to this checkout whose build
# folder has only the two databases and this report's own folder, so the
# checkout's last power_ratio run stays as it was.
if [ $measure -eq 1 ]; then
  tree=$out/checkout
  rm -rf "$tree" "$out/ratio"
  mkdir -p "$tree/build" "$out/ratio"
  for entry in *; do
    [ "$entry" = build ] || ln -s "$PWD/$entry" "$tree/$entry"
  done
  ln -s "$PWD/build/weyburn_rcx" "$tree/build/weyburn_rcx"
  ln -s "$PWD/build/rcx_port" "$tree/build/rcx_port"
  ln -s "$out/ratio" "$tree/build/power_ratio"

  # The tree's build folder holds nothing else, so other results and
  # constraints are passed by their full paths.
  settings=(-u POWER_RATIO_OUT)
  if [ -n "${TOP_RESULTS:-}" ]; then
    settings+=(TOP_RESULTS="$(realpath -e "$TOP_RESULTS")") || cannot_run "$TOP_RESULTS not found"
  fi
  if [ -n "${CONSTRAINTS_DIR:-}" ]; then
    settings+=(CONSTRAINTS_DIR="$(realpath -e "$CONSTRAINTS_DIR")") || cannot_run "$CONSTRAINTS_DIR not found"
  fi

  # Exit status 1 is a failed ratio or annotation, which the report shows.
  # Status 2 means that nothing was measured.
  env "${settings[@]}" bash "$tree/scripts/power_ratio.sh" 2>&1 | tee "$out/power_ratio.log"
  status=${PIPESTATUS[0]}
  [ "$status" -le 1 ] || cannot_run "power_ratio.sh measured nothing (status $status), see $out/power_ratio.log"
fi

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# report RATIO RATIO_LOG TOP_SIGNOFF PORT_SIGNOFF OUTPUT
report() {
  python3 scripts/power/report.py --ratio "$1" --ratio-log "$2" \
    --top-signoff "$3" --port-signoff "$4" \
    --top-odb $top_results/6_final.odb --port-odb $port_results/6_final.odb \
    --top-netlist $top_results/6_final.v --port-netlist $port_results/6_final.v \
    --top-run "${labels[0]}" --port-run "${labels[1]}" --output "$5"
}

if [ $selftest -eq 0 ]; then
  report "$out/ratio" "$out/power_ratio.log" $top_signoff $port_signoff "$out/power_report.txt"
  verdict=$?
  echo "  INFO $((SECONDS - started)) s, report in $out/power_report.txt"
  case $verdict in
    0) echo "PASS power_report" ;;
    1) echo "FAIL power_report: a relayed verdict failed" ;;
    *) exit 2 ;;
  esac
  exit $verdict
fi

# ----------------------------------------------------------------------------
# Wrong inputs
# ----------------------------------------------------------------------------
# Each case is a copy of one good input with one fault, the rest linked.
# Each must end the report with its own message.
bad=$out/selftest
rm -rf "$bad"
mkdir -p "$bad"

echo "power_report selftest: the inputs as given"
report "$out/ratio" "$out/power_ratio.log" $top_signoff $port_signoff "$bad/good.txt" >"$bad/good.log" 2>&1
status=$?
tail -n 3 "$bad/good.log" | sed 's/^/  /'
[ $status -le 1 ] || { echo "FAIL power_report selftest: the good inputs do not give a report"; exit 1; }

# copy_signoff NAME FOLDER gives a folder of links to FOLDER's contents.
copy_signoff() {
  local copy=$bad/$1
  mkdir -p "$copy/ir"
  ln -s "$PWD/$2/power" "$copy/power"
  cp "$2/report.json" "$copy/"
  for file in "$2"/ir/*; do
    ln -s "$PWD/$file" "$copy/ir/"
  done
}

copy_signoff no_ir $top_signoff
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
del report["checks"]["ir"]
json.dump(report, open(sys.argv[1], "w"))' "$bad/no_ir/report.json"

copy_signoff other_database $port_signoff
python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
for path in report["inputs"]:
    if path.endswith("6_final.odb"):
        report["inputs"][path] = "0" * 64
json.dump(report, open(sys.argv[1], "w"))' "$bad/other_database/report.json"

copy_signoff no_vss_voltages $top_signoff
rm "$bad/no_vss_voltages/ir/VSS.voltage.csv"

mkdir -p "$bad/ratio_without_u_port1/partial"
for entry in "$out"/ratio/*; do
  [ "$(basename "$entry")" = partial ] || ln -s "$entry" "$bad/ratio_without_u_port1/"
done
for entry in "$out"/ratio/partial/*; do
  ln -s "$entry" "$bad/ratio_without_u_port1/partial/"
done
rm "$bad/ratio_without_u_port1/partial/levels.txt"
grep -v "^LEVEL u_port1 " "$out/ratio/partial/levels.txt" >"$bad/ratio_without_u_port1/partial/levels.txt"

#        case                  ratio folder                       top signoff              port signoff                  message
cases=(  no_ir                 "$out/ratio"                       "$bad/no_ir"             $port_signoff                 "no ir results"
         other_database        "$out/ratio"                       $top_signoff             "$bad/other_database"         "made on another"
         no_vss_voltages       "$out/ratio"                       "$bad/no_vss_voltages"   $port_signoff                 "VSS.voltage.csv missing"
         ratio_without_u_port1 "$bad/ratio_without_u_port1"       $top_signoff             $port_signoff                 "no LEVEL line for u_port1" )

failed=0
for ((k = 0; k < ${#cases[@]}; k += 5)); do
  name=${cases[k]}
  echo "power_report selftest: $name"
  report "${cases[k+1]}" "$out/power_ratio.log" "${cases[k+2]}" "${cases[k+3]}" "$bad/$name.txt" >"$bad/$name.log" 2>&1
  status=$?
  grep "^FAIL" "$bad/$name.log" | sed 's/^/  /'
  if [ $status -eq 2 ] && grep -q "^FAIL power_report: .*${cases[k+4]}" "$bad/$name.log"; then
    echo "  caught"
  else
    echo "  not caught (status $status)"
    failed=1
  fi
done

[ $failed -eq 0 ] || { echo "FAIL power_report selftest: a wrong input gave a report"; exit 1; }
echo "PASS power_report selftest: every wrong input failed"
