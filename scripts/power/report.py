#!/usr/bin/env python3
# ============================================================================
# report.py  Power and IR drop figures of both levels
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys

WORKLOADS = ("sustained", "idle", "partial")
LIMITS_PCT = {"idle": 15.0, "partial": 55.0}
SRAMS = 8
SRAM_MW = 0.8
RAILS = ("VDD", "VSS")
TOTAL_DROP_PCT = 2.5
WORST = 3


class Unreadable(Exception):
    pass


def need(condition, message):
    if not condition:
        raise Unreadable(message)


def read_text(path):
    need(os.path.isfile(path) and os.path.getsize(path) > 0, f"{path} missing or empty")
    with open(path) as handle:
        return handle.read()


def sha256(path):
    need(os.path.isfile(path), f"{path} missing")
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# ----------------------------------------------------------------------------
# Standard-cell power from the power_ratio runs
# ----------------------------------------------------------------------------
def level_split(path):
    """{level: [internal, switching, leakage, total]} in mW"""
    levels = {}
    for line in read_text(path).splitlines():
        words = line.split()
        if len(words) == 6 and words[0] == "LEVEL":
            try:
                levels[words[1]] = [float(word) * 1e3 for word in words[2:]]
            except ValueError:
                raise Unreadable(f"{path}: unreadable line '{line}'")
    for level in ("design", "u_port0", "u_port1", "sram"):
        need(level in levels, f"{path}: no LEVEL line for {level}")
    design, sram = levels["design"], levels["sram"]
    cells = [d - s for d, s in zip(design, sram)]
    top = [c - p0 - p1 for c, p0, p1 in zip(cells, levels["u_port0"], levels["u_port1"])]
    return {"top": top, "u_port0": levels["u_port0"], "u_port1": levels["u_port1"],
            "all": cells, "sram_liberty": sram}


def window(path):
    text = read_text(path)
    opened = re.search(r"^POWER WINDOW OPEN cycle (\d+)", text, re.M)
    closed = re.search(r"^POWER WINDOW CLOSED cycle (\d+)", text, re.M)
    need(opened and closed, f"{path}: no power window")
    return int(opened.group(1)), int(closed.group(1))


def ratio_lines(path):
    text = read_text(path)
    figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M))
    verdicts = dict((name, word) for word, name in re.findall(r"^(PASS|FAIL) (\w+_power) ", text, re.M))
    overall = re.findall(r"^(PASS|FAIL) power_ratio$", text, re.M)
    need(overall, f"{path}: power_ratio gave no verdict")
    return figures, verdicts, overall[-1]


# ----------------------------------------------------------------------------
# IR drop from the signoff runs
# ----------------------------------------------------------------------------
ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
POWER = re.compile(r"^([\d.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")


def signoff_report(folder, odb):
    path = os.path.join(folder, "report.json")
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Unreadable(f"{path}: {error}")
    checks = report.get("checks", {})
    need("ir" in checks and checks["ir"].get("items"), f"{path}: no ir results")
    need("power" in checks and checks["power"].get("figures"), f"{path}: no power results")
    recorded = report.get("inputs", {}).get(odb)
    need(recorded, f"{path}: the run names no hash for {odb}")
    need(recorded == sha256(odb), f"{path}: the run was made on another {odb}, run signoff again")

    drops = {}
    for item in checks["ir"]["items"]:
        match = ITEM.match(item.get("text", ""))
        rail = item.get("name", "").split("/")[-1]
        need(match and rail in RAILS, f"{path}: unreadable ir item {item}")
        pct, limit, mv, instance, x, y = match.groups()
        drops[rail] = {"pct": float(pct), "limit": float(limit), "mv": float(mv),
                       "instance": instance, "at": (x, y), "status": item.get("status")}
    for rail in RAILS:
        need(rail in drops, f"{path}: no ir item for {rail}")

    power = None
    for item in checks["power"].get("items", []):
        if item.get("name") == "total":
            power = POWER.match(item.get("text", ""))
    need(power, f"{path}: unreadable power total")
    figures = {name: value["value"] for name, value in checks["power"]["figures"].items()}
    return {"verdict": report.get("verdict"), "ir_status": checks["ir"].get("status"),
            "ir_notes": checks["ir"].get("notes", []), "drops": drops, "figures": figures,
            "workload": power.group(2), "mode": power.group(3), "corner": power.group(4)}


def supply_volts(folder):
    path = os.path.join(folder, "ir", "VDD.log")
    match = re.search(r"^Supply voltage\s*:\s*(\S+) V", read_text(path), re.M)
    need(match, f"{path}: no supply voltage")
    return float(match.group(1))


def drawing_current(folder):
    """Instances with power in signoff's own table, which leaves out fillers, taps and decaps"""
    path = os.path.join(folder, "power", "instances.tsv")
    rows = csv.DictReader(read_text(path).splitlines(), delimiter="\t")
    need(rows.fieldnames and "instance" in rows.fieldnames and "total_w" in rows.fieldnames,
         f"{path}: no instance and total_w columns")
    return {row["instance"] for row in rows if float(row["total_w"]) > 0}


def rail_drops(folder, rail, volts):
    """{instance: (drop in mV, x, y)}, the worst terminal of each"""
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    rows = csv.DictReader(read_text(path).splitlines())
    need(rows.fieldnames and {"Instance", "Voltage"} <= set(rows.fieldnames),
         f"{path}: no Instance and Voltage columns")
    worst = {}
    for row in rows:
        voltage = float(row["Voltage"])
        drop = (volts - voltage if rail == "VDD" else voltage) * 1e3
        name = row["Instance"].replace("\\", "")
        if name not in worst or drop > worst[name][0]:
            worst[name] = (drop, row["X location"], row["Y location"])
    need(worst, f"{path}: no rows")
    return worst


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ratio", required=True, help="power_ratio output folder")
    parser.add_argument("--ratio-log", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--port-signoff", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--port-odb", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-run", required=True)
    parser.add_argument("--port-run", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # The power runs must be of the netlists that are there now.
    for netlist, level in ((arguments.top_netlist, "weyburn_rcx"), (arguments.port_netlist, "rcx_port")):
        measured = os.path.join(arguments.ratio, "views", level, os.path.basename(netlist))
        need(sha256(measured) == sha256(netlist), f"{measured} differs from {netlist}, run the power measurement again")

    split = {run: level_split(os.path.join(arguments.ratio, run, "levels.txt")) for run in WORKLOADS}
    windows = {run: window(os.path.join(arguments.ratio, run, "sim.log")) for run in WORKLOADS}
    figures, verdicts, overall = ratio_lines(arguments.ratio_log)
    for run in WORKLOADS:
        stated = figures.get(f"power_{run}_mw")
        need(stated is not None, f"{arguments.ratio_log}: no figure power_{run}_mw")
        need(abs(float(stated) - split[run]["all"][3]) < 0.001,
             f"{run}: {split[run]['all'][3]:.4f} mW by level against power_ratio's {stated} mW")
    for run in LIMITS_PCT:
        need(f"power_{run}_ratio_pct" in figures and f"{run}_power" in verdicts,
             f"{arguments.ratio_log}: no {run} ratio and verdict")

    top = signoff_report(arguments.top_signoff, arguments.top_odb)
    port = signoff_report(arguments.port_signoff, arguments.port_odb)
    volts = supply_volts(arguments.top_signoff)
    need(abs(supply_volts(arguments.port_signoff) - volts) < 1e-6, "the levels' IR runs use different supplies")

    levels = (("weyburn_rcx", arguments.top_run, top, arguments.top_signoff),
              ("rcx_port", arguments.port_run, port, arguments.port_signoff))
    worst = {}
    for level, run, result, folder in levels:
        active = drawing_current(folder)
        for rail in RAILS:
            drops = rail_drops(folder, rail, volts)
            largest = max(drop for drop, x, y in drops.values())
            stated = result["drops"][rail]["mv"]
            need(abs(largest - stated) < 0.006,
                 f"{folder}/ir/{rail}.voltage.csv: worst {largest:.3f} mV against {stated} mV in report.json")
            ranked = sorted(((drop, name, x, y) for name, (drop, x, y) in drops.items() if name in active),
                            reverse=True)
            need(ranked, f"{folder}: no instance with power on {rail}")
            worst[level, rail] = (ranked[:WORST], drops)

    # ------------------------------------------------------------------------
    lines = []
    add = lines.append
    add("# Excerpt of scripts/power_report.sh (make power_report), written by scripts/power/report.py")
    add(f"# weyburn_rcx run {arguments.top_run}, rcx_port run {arguments.port_run}")
    add("")
    first, last = windows["sustained"]
    add(f"Standard-cell power at TT (0.70 V, 25 C) from the routed netlists of {arguments.top_run} and "
        f"{arguments.port_run} with their SPEFs,")
    add(f"gate-level activity over cycles {first} to {last} (idle {windows['idle'][0]} to {windows['idle'][1]}), mW")
    add(f"{'workload':<10} {'level':<8} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8}")
    for run in WORKLOADS:
        for level in ("top", "u_port0", "u_port1", "all"):
            internal, switching, leakage, total = split[run][level]
            add(f"{run:<10} {level:<8} {internal:9.3f} {switching:9.3f} {leakage:8.3f} {total:8.3f}")
    add("")
    add(f"SRAMs, estimate: {SRAMS} x {SRAM_MW} mW = {SRAMS * SRAM_MW:.2f} mW in every workload "
        f"(typical-only model; its Liberty at TT gives {split['sustained']['sram_liberty'][3]:.2f} mW)")
    for run in WORKLOADS:
        add(f"  {run:<10} standard cells and SRAMs {split[run]['all'][3] + SRAMS * SRAM_MW:8.3f} mW, estimate")
    add("")
    add(f"Ratios to the sustained standard-cell power ({split['sustained']['all'][3]:.3f} mW), "
        f"verdicts of scripts/power_ratio.sh ({overall})")
    for run, limit in LIMITS_PCT.items():
        add(f"  {run:<10} {split[run]['all'][3]:8.3f} mW  {figures[f'power_{run}_ratio_pct']:>5}%  "
            f"at most {limit:.0f}%  {verdicts[f'{run}_power']}")
    add("")

    sram_mw = top["figures"]["macro_power_mw"] - 2 * port["figures"]["power_mw"]
    add(f"Static IR drop from signoff's ir check of each level, at the currents of its power check "
        f"({top['workload']}, mode {top['mode']}, corner {top['corner']}, {volts:.2f} V)")
    add(f"  weyburn_rcx {arguments.top_run}: {top['figures']['power_mw']:.2f} mW, with macros at "
        f"{top['figures']['macro_power_mw']:.2f} mW (two rcx_port at {port['figures']['power_mw']:.2f} mW, "
        f"SRAMs {sram_mw:.2f} mW or {sram_mw / SRAMS:.2f} mW each)")
    add(f"  rcx_port {arguments.port_run}: {port['figures']['power_mw']:.2f} mW")
    for level, run, result, folder in levels:
        for note in result["ir_notes"]:
            add(f"  {level} {note}")
    add(f"  verdicts: weyburn_rcx ir {top['ir_status']}, rcx_port ir {port['ir_status']}")
    add(f"{'rail':<4} {'level':<12} {'run':<4} {'mV':>6} {'%':>7} {'limit %':>7} {'of limit':>8} {'of 2.5%':>8}")
    for rail in RAILS:
        total_pct = 0.0
        total_mv = 0.0
        for level, run, result, folder in levels:
            drop = result["drops"][rail]
            total_pct += drop["pct"]
            total_mv += drop["mv"]
            add(f"{rail:<4} {level:<12} {run:<4} {drop['mv']:6.2f} {drop['pct']:7.3f} {drop['limit']:7.1f} "
                f"{100 * drop['pct'] / drop['limit']:7.0f}% {100 * drop['pct'] / TOTAL_DROP_PCT:7.0f}%")
        add(f"{rail:<4} {'both, added':<12} {'':<4} {total_mv:6.2f} {total_pct:7.3f} {TOTAL_DROP_PCT:7.1f} "
            f"{100 * total_pct / TOTAL_DROP_PCT:7.0f}% {100 * total_pct / TOTAL_DROP_PCT:7.0f}%")
    add("")
    add("Top-level drop at each partition, with the partition's own worst drop added")
    for rail in RAILS:
        ranked, drops = worst["weyburn_rcx", rail]
        for partition in ("u_port0", "u_port1"):
            need(partition in drops, f"weyburn_rcx {rail}: no voltage at {partition}")
            at_pins = drops[partition][0]
            inside = port["drops"][rail]["mv"]
            add(f"  {rail} {partition}: {at_pins:.2f} + {inside:.2f} = {at_pins + inside:.2f} mV "
                f"({100 * (at_pins + inside) / (volts * 1e3):.3f}%)")
    add("")
    add("Worst instances that draw current, by rail and level (mV, location in um)")
    for level, run, result, folder in levels:
        for rail in RAILS:
            ranked, drops = worst[level, rail]
            for drop, name, x, y in ranked:
                add(f"  {rail} {level:<12} {drop:5.2f}  {name} ({float(x):.2f}, {float(y):.2f})")

    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    failed = [f"power_ratio {overall}"] if overall != "PASS" else []
    failed += [f"{level} ir {result['ir_status']}" for level, run, result, folder in levels
               if result["ir_status"] != "pass"]
    for item in failed:
        print(f"FAIL power_report: {item}")
    return 1 if failed else 0


# Any other error is an input that could not be read, never a verdict.
try:
    status = main()
except Unreadable as error:
    print(f"FAIL power_report: {error}")
    sys.exit(2)
except (ValueError, KeyError, IndexError, TypeError, OSError) as error:
    print(f"FAIL power_report: unreadable input ({type(error).__name__}: {error})")
    sys.exit(2)
sys.exit(status)
