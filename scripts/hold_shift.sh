#!/usr/bin/env bash
# ============================================================================
# hold_shift.sh  Hold slack lost between the tree stage and extraction
# ============================================================================
# use: hold_shift.sh LEVEL SPEF, with the level's SPEF at FF from its
# sign-off run, for example build/signoff/rcx_port/parasitics/fast.spef
set -u
cd "$(dirname "$0")/.."

level=${1:?name the level, rcx_port or weyburn_rcx}
spef=${2:?name the extracted SPEF at FF}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=build/hold_shift/$level
mkdir -p "$out"
[ -s "$spef" ] || { echo "FAIL hold_shift: $spef missing or empty"; exit 2; }

case $level in
  rcx_port)    dont_use='SDF* ICG* DFFHQx4_ASAP7* HB*_ASAP7*'; extra=() ;;
  weyburn_rcx) dont_use='SDF* ICG* DFFHQx4_ASAP7* HB*_ASAP7*'
               extra=(RCX_PORT_VIEWS="$PWD/build/rcx_port/results/asap7/rcx_port/base") ;;
  *)           echo "FAIL hold_shift: unknown level $level"; exit 2 ;;
esac

# ----------------------------------------------------------------------------
# Both stages, fast corner alone
# ----------------------------------------------------------------------------
for stage in 4_cts 6_final; do
  make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/$level/config.mk" \
    WORK_HOME="$PWD/build/$level" FLOW_VARIANT=base NUM_CORES=2 \
    DONT_USE_CELLS="$dont_use" "${extra[@]}" CORNERS=fast \
    run RUN_SCRIPT="$PWD/scripts/hold_shift.tcl" RUN_LOG_NAME_STEM="hold_shift_$stage" \
    HOLD_SHIFT_STAGE="$stage" HOLD_SHIFT_SPEF="$(realpath "$spef")" \
    HOLD_SHIFT_OUT="$PWD/$out/$stage.csv" >"$out/$stage.log" 2>&1 \
    || { echo "FAIL hold_shift: stage $stage, see $out/$stage.log"; exit 2; }
  [ -s "$out/$stage.csv" ] || { echo "FAIL hold_shift: no slack written at $stage"; exit 2; }
done

# ----------------------------------------------------------------------------
# Shift over the inputs within 40 ps of a miss at the tree stage
# ----------------------------------------------------------------------------
python3 - "$out/4_cts.csv" "$out/6_final.csv" <<'PY'
import sys

def read(path):
    slack = {}
    for line in open(path):
        name, value = line.rstrip("\n").rsplit(",", 1)
        slack[name] = float(value)
    return slack

tree = read(sys.argv[1])
final = read(sys.argv[2])
shifts = sorted(final[name] - tree[name] for name in tree if name in final and tree[name] < 40.0)
if not shifts:
    print("FAIL hold_shift: no input in both stages")
    sys.exit(2)

def share(fraction):
    return shifts[min(len(shifts) - 1, int(fraction * len(shifts)))]

print(f"inputs compared        {len(shifts)} (tree-stage hold slack under 40 ps)")
print(f"extracted - estimated  worst {shifts[0]:+.1f} ps, 0.1% {share(0.001):+.1f} ps, "
      f"1% {share(0.01):+.1f} ps, median {share(0.5):+.1f} ps")
print(f"worst hold slack       tree stage {min(tree.values()):+.1f} ps, extracted {min(final.values()):+.1f} ps")
PY
