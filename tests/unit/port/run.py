#!/usr/bin/env python3
# ============================================================================
# run.py  Lint, build and run the port unit benches
# ============================================================================

import argparse
import random
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit_port"

RTL = ["rtl/rcx_tables_pkg.sv", "tb/models/asap7_cells.sv", "rtl/rcx_clock_gate.sv", "rtl/rcx_slot_mixer.sv",
       "rtl/rcx_chan_input.sv", "rtl/rcx_ifft16.sv", "rtl/rcx_polyphase.sv", "rtl/rcx_port_gain.sv", "rtl/rcx_port.sv"]

# bench, vector file, extra Verilator options, expected columns after the check flag
BENCHES = [
    ("tb_ifft16", "ifft16.vec", [], 2),
    ("tb_polyphase", "polyphase_3.vec", ["-GTAPS=3"], 2),
    ("tb_polyphase", "polyphase_4.vec", ["-GTAPS=4"], 2),
    ("tb_polyphase", "polyphase_5.vec", ["-GTAPS=5"], 2),
    ("tb_port_gain", "port_gain.vec", [], 3),
    ("tb_chan_input", "chan_input.vec", [], 2),
    ("tb_slot_mixer", "slot_mixer.vec", [], 4),
    ("tb_port", "port.vec", [], 4),
]

def lint():
    command = ["verilator", "--lint-only", "-Wall", "--top-module", "rcx_port"] + RTL
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0 or "%Warning" in result.stderr:
        print(result.stderr)
        return False
    return True


def build(bench, options):
    name = bench + "".join(o.replace("-G", "_").replace("=", "") for o in options)
    objects = BUILD / "obj" / name
    objects.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-j", "2",
               "--build-jobs", "2", "--timescale", "1ns/1ps", "-Mdir", str(objects), "--top-module", bench] + options
    command += RTL + [str(HERE / f"{bench}.sv")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        return None
    return objects / f"V{bench}"


def run(binary, vectors):
    result = subprocess.run([str(binary), f"+vectors={vectors}"], cwd=ROOT, capture_output=True, text=True,
                            timeout=300)
    # Verilator's own closing report starts with "- "
    lines = [line for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    summary = [line for line in lines if ":" in line and "checks" in line]
    passed = result.returncode == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    passed = passed and not any("BENCH FAIL" in line for line in lines)
    return passed, summary[-1] if summary else (lines[-1] if lines else "no output")


def corrupt(source, target, expected, seed):
    """Copy a vector file with the first expected value of one checked row changed."""
    rows = source.read_text().splitlines()
    flag = -(expected + 1)
    checked = [index for index, row in enumerate(rows) if row.split()[flag] == "1"]
    index = random.Random(seed).choice(checked)
    fields = rows[index].split()
    value = int(fields[flag + 1])
    fields[flag + 1] = str(1 - value if value in (0, 1) else value + 1)
    rows[index] = " ".join(fields)
    target.write_text("\n".join(rows) + "\n")

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--self-test", action="store_true", help="also check that each bench fails on a bad vector")
    arguments = parser.parse_args()

    vectors = BUILD / f"vectors_{arguments.seed}"
    subprocess.run([sys.executable, str(HERE / "vectors.py"), str(vectors), str(arguments.seed)], check=True)

    failures = 0
    crosscheck = subprocess.run([sys.executable, str(HERE / "crosscheck.py")], capture_output=True, text=True)
    summary = crosscheck.stdout.strip().splitlines()[-1] if crosscheck.stdout.strip() else crosscheck.stderr[-300:]
    if crosscheck.returncode == 0:
        print(f"{'model crosscheck':36s} PASS  {summary}")
    else:
        print(f"{'model crosscheck':36s} FAIL  {summary}")
        failures += 1

    if lint():
        print(f"{'lint':36s} PASS")
    else:
        print(f"{'lint':36s} FAIL")
        failures += 1

    for bench, vector_file, options, expected in BENCHES:
        label = f"{bench} {' '.join(options)}".strip()
        binary = build(bench, options)
        if binary is None:
            print(f"{label:36s} FAIL (build)")
            failures += 1
            continue
        passed, summary = run(binary, vectors / vector_file)
        print(f"{label:36s} {'PASS' if passed else 'FAIL'}  {summary}")
        failures += not passed
        if arguments.self_test:
            bad = vectors / f"bad_{vector_file}"
            corrupt(vectors / vector_file, bad, expected, arguments.seed)
            caught, summary = run(binary, bad)
            print(f"{label + ' (bad vector)':36s} {'PASS' if not caught else 'FAIL'}  {summary}")
            failures += caught

    print("ALL PASS" if failures == 0 else f"{failures} FAILED")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
