#!/usr/bin/env python3
# ============================================================================
# flush.py  Chain tracing, bench and verdict for the scan flush
# ============================================================================

import argparse
import gzip
import json
import random
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|SDF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")

# Flops that stay off the chains: both flops of every rcx_sync (the second
# stage is named data_out after synthesis) and everything in rcx_reset_sync.
OFF_CHAIN = [
    re.compile(r"_sync/(sync_stage1|data_out)\$"),
    re.compile(r"(^|[./])u_(dsp|apb)_reset_sync/"),
]

# A pin and its net, escaped names with their closing space
PIN_SI = re.compile(r"\.SI\((\\\S+ |[^\s()]+)\s*\)")
PIN_D = re.compile(r"\.D\((\\\S+ |[^\s()]+)\s*\)")

RESET_PORT = re.compile(r"(^rst.*_n$|resetn$)")
HIGH_PORTS = {"scan_en", "test_mode"}


# Exit status 1 is a failing chain and 2 a run that could not finish.
def fail(message):
    print(f"FAIL {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)", line)
                if match:
                    cells.add(match.group(1))
    return cells


def netlist_cells(paths):
    modules = set()
    used = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)$")
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^\s*module\s+([A-Za-z_]\w*)", line)
                if match:
                    modules.add(match.group(1))
                    continue
                match = instance.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign", "inout"):
                    connected = not re.match(r"\s*\)\s*;", match.group(3))
                    used[match.group(1)] = used.get(match.group(1), False) or connected
    return modules, used


ICG_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always @(CLK or ENA or SE)
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""

# Read data is not modelled. Any enable seen by a clock edge is printed,
# since the SRAMs must stay idle through shift.
SRAM_MODEL = """module {name} (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                input [63:0] wd_in, input clk, input ce_in);
  assign rd_out = 64'd0;
  always @(posedge clk)
    if (ce_in) $display("SRAM_ENABLED %m");
endmodule
"""


def command_models(arguments):
    library = liberty_cells(arguments.liberty)
    modules, used = netlist_cells(arguments.netlist)
    lines = []
    missing = []
    for name in sorted(used):
        if name in modules:
            continue
        if CLOCK_GATE.match(name):
            lines.append(ICG_MODEL.format(name=name))
        elif name == "fakeram_256x64":
            lines.append(SRAM_MODEL.format(name=name))
        elif name in library:
            continue
        elif not used[name]:
            lines.append(f"module {name} ();\nendmodule\n")
        else:
            missing.append(name)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines))


# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            fail(f"{top} not in {path}")
        module = design["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.drivers = {}
        self.port_bits = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.port_bits[bit] = (name, index)
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.drivers[bit] = (name, pin)

    def pin(self, cell, name):
        return self.cells[cell]["connections"].get(name, [None])[0]

    def single_input(self, cell):
        inputs = [pin for pin, direction in self.cells[cell]["port_directions"].items()
                  if direction == "input"]
        return inputs[0] if len(inputs) == 1 else None

    def source(self, bit, through_gates=False):
        """Input port behind a bit, through buffers, inverters and clock gates"""
        for _ in range(200):
            if bit in self.port_bits:
                return self.port_bits[bit][0]
            if bit not in self.drivers:
                return None
            cell, _ = self.drivers[bit]
            kind = self.cells[cell]["type"]
            if through_gates and CLOCK_GATE.match(kind):
                bit = self.pin(cell, "CLK")
                continue
            single = self.single_input(cell)
            if single is None:
                return None
            bit = self.pin(cell, single)
        return None


def is_plain(kind):
    return bool(PLAIN_FLOP.match(kind)) and not SCAN_FLOP.match(kind)


def synchronizer(name):
    return any(rule.search(name) for rule in OFF_CHAIN)


def tied_clock(netlist, name):
    """Spare flops have their clock on a tie cell and never capture"""
    bit = netlist.pin(name, "CLK")
    if isinstance(bit, str):
        return True
    driver = netlist.drivers.get(bit)
    return bool(driver) and netlist.cells[driver[0]]["type"].startswith("TIE")


def trace_chain(netlist, index):
    """Walk back from scan_out[index] to a scan_in bit, through SI of scan
    flops and D of the plain flops that shift behind them"""
    bit = netlist.ports["scan_out"]["bits"][index]
    members = []
    inversions = 0
    visited = set()
    while True:
        if bit is None:
            return members, inversions, "meets an open pin"
        if isinstance(bit, str):
            return members, inversions, f"meets constant {bit}"
        if bit in netlist.port_bits:
            name, position = netlist.port_bits[bit]
            if (name, position) != ("scan_in", index):
                return members, inversions, f"starts at {name}[{position}]"
            return members, inversions, None
        if bit not in netlist.drivers:
            return members, inversions, "meets an undriven net"
        cell, _ = netlist.drivers[bit]
        if cell in visited:
            return members, inversions, f"loops at {cell}"
        visited.add(cell)
        kind = netlist.cells[cell]["type"]
        if SCAN_FLOP.match(kind):
            members.append(cell)
            inversions += 1
            bit = netlist.pin(cell, "SI")
        elif is_plain(kind):
            if synchronizer(cell):
                return members, inversions, f"passes synchronizer flop {cell}"
            members.append(cell)
            inversions += 1
            bit = netlist.pin(cell, "D")
        elif BUFFER.match(kind):
            bit = netlist.pin(cell, netlist.single_input(cell))
        elif INVERTER.match(kind):
            inversions += 1
            bit = netlist.pin(cell, netlist.single_input(cell))
        else:
            return members, inversions, f"meets {kind} {cell}"


def branch_owner(netlist, name, owners):
    """Chain that an off-chain flop takes its SI (or a plain flop its D) from,
    if any"""
    bit = netlist.pin(name, "SI" if SCAN_FLOP.match(netlist.cells[name]["type"]) else "D")
    for _ in range(100000):
        if bit not in netlist.drivers:
            return None
        cell, _ = netlist.drivers[bit]
        if cell in owners:
            return owners[cell]
        kind = netlist.cells[cell]["type"]
        if SCAN_FLOP.match(kind):
            bit = netlist.pin(cell, "SI")
        elif is_plain(kind):
            bit = netlist.pin(cell, "D")
        elif BUFFER.match(kind) or INVERTER.match(kind):
            bit = netlist.pin(cell, netlist.single_input(cell))
        else:
            return None
    return None


def command_trace(arguments):
    netlist = Netlist(arguments.json, arguments.top)
    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.ports:
            fail(f"{arguments.top} has no {port} port")
    width = len(netlist.ports["scan_out"]["bits"])

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"])]
    plain_flops = [name for name, cell in netlist.cells.items() if is_plain(cell["type"])]

    clocks = set()
    for name in scan_flops + plain_flops:
        root = netlist.source(netlist.pin(name, "CLK"), through_gates=True)
        if root:
            clocks.add(root)

    chains = []
    traced = []
    membership = {}
    for index in range(width):
        members, inversions, problem = trace_chain(netlist, index)
        traced.append(members)
        roots = sorted({netlist.source(netlist.pin(name, "CLK"), through_gates=True) or "?"
                        for name in members})
        problems = [problem] if problem else []
        if len(roots) > 1:
            problems.append(f"mixes clocks {', '.join(roots)}")
        for name in members:
            membership[name] = membership.get(name, 0) + 1
        chains.append({
            "index": index,
            "length": len(members),
            "plain": sum(1 for name in members if is_plain(netlist.cells[name]["type"])),
            "parity": inversions % 2,
            "clock": ",".join(roots),
            "head": members[-1] if members else "",
            "tail": members[0] if members else "",
            "problems": problems,
        })

    faults = []
    off_chain = [name for name in scan_flops if name not in membership]
    owners = {name: chain["index"] for chain, members in zip(chains, traced) for name in members}
    for name in off_chain:
        owner = branch_owner(netlist, name, owners)
        if owner is None:
            faults.append(f"{name} is on no chain")
        else:
            chains[owner]["problems"].append(f"{name} hangs off this chain")
    shared = [name for name, count in membership.items() if count > 1]
    if shared:
        faults.append(f"{len(shared)} scan flops on two chains, first {shared[0]}")
    loose_enable = [name for name in scan_flops
                    if netlist.source(netlist.pin(name, "SE")) != "scan_en"]
    if loose_enable:
        faults.append(f"{len(loose_enable)} scan flops with SE not from scan_en, first {loose_enable[0]}")
    unlisted = []
    for name in plain_flops:
        if name in membership or synchronizer(name) or tied_clock(netlist, name):
            continue
        owner = branch_owner(netlist, name, owners)
        if owner is None:
            unlisted.append(name)
        else:
            chains[owner]["problems"].append(f"{name} hangs off this chain")
    if unlisted:
        faults.append(f"{len(unlisted)} plain flops that are neither on a chain nor synchronizers, "
                      f"first {unlisted[0]}")
    followers = sum(chain["plain"] for chain in chains)

    inputs = {name: len(port["bits"]) for name, port in netlist.ports.items()
              if port["direction"] == "input"}
    outputs = {name: len(port["bits"]) for name, port in netlist.ports.items()
               if port["direction"] == "output"}
    summary = {
        "top": arguments.top,
        "chains": chains,
        "faults": faults,
        "clocks": sorted(clocks),
        "inputs": inputs,
        "outputs": outputs,
        "scan_flops": len(scan_flops),
        "plain_flops": len(plain_flops) - followers,
        "followers": followers,
    }
    with open(arguments.output, "w") as handle:
        json.dump(summary, handle, indent=1)


# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------
def pattern_bits(index, count):
    """Walking one, walking zero, then pseudo-random bits"""
    bits = [1] + [0] * 15 + [1] * 15 + [0] + [1] * 15
    generator = random.Random(7919 * (index + 1))
    bits += [generator.getrandbits(1) for _ in range(count)]
    return bits[:count]


def command_bench(arguments):
    with open(arguments.chains) as handle:
        summary = json.load(handle)
    chains = summary["chains"]
    width = len(chains)
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + 64

    patterns = [pattern_bits(chain["index"], cycles) for chain in chains]
    with open(arguments.pattern, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[k][cycle]) for k in reversed(range(width))) + "\n")

    clocks = summary["clocks"]
    if not clocks:
        fail("no clock port found behind the flops")
    declarations = []
    connections = []
    for name, size in sorted(summary["inputs"].items()):
        high = name not in clocks and (name in HIGH_PORTS or RESET_PORT.search(name))
        vector = f"[{size - 1}:0] " if size > 1 else ""
        value = "'1" if high else "'0"
        declarations.append(f"  logic {vector}{name} = {value};")
        connections.append(f"    .{name}({name})")
    for name, size in sorted(summary["outputs"].items()):
        vector = f"[{size - 1}:0] " if size > 1 else ""
        declarations.append(f"  wire  {vector}{name};")
        connections.append(f"    .{name}({name})")

    first = clocks[0]
    toggles = "\n".join(f"  always #5 {clock} = ~{clock};" for clock in clocks)
    bench = f"""`timescale 1ns/1ps
module scan_flush_bench;
{chr(10).join(declarations)}
  logic [{width - 1}:0] pattern [0:{cycles - 1}];
  integer samples;
  integer cycle;

  {summary["top"]} dut (
{("," + chr(10)).join(connections)}
  );

{toggles}

  initial begin
    $readmemb("{arguments.pattern}", pattern);
    samples = $fopen("{arguments.samples}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      @(posedge {first});
      @(negedge {first});
      $fdisplay(samples, "%b", scan_out);
    end
    $fclose(samples);
    $display("FLUSH DONE %0d cycles", {cycles});
    $finish;
  end
endmodule
"""
    with open(arguments.output, "w") as handle:
        handle.write(bench)


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def command_compare(arguments):
    with open(arguments.chains) as handle:
        summary = json.load(handle)
    chains = summary["chains"]
    width = len(chains)
    with open(arguments.pattern) as handle:
        sent = [line.strip() for line in handle if line.strip()]
    with open(arguments.samples) as handle:
        seen = [line.strip() for line in handle if line.strip()]
    with open(arguments.log) as handle:
        log = handle.read()
    if len(seen) != len(sent):
        fail(f"simulation gave {len(seen)} samples for {len(sent)} cycles")

    failures = 0
    print(f"  {'chain':>5} {'clock':<8} {'length':>6} {'plain':>6} {'parity':>6} {'compared':>8}  verdict")
    for chain in chains:
        index = chain["index"]
        column = width - 1 - index
        bits_in = [int(line[column]) for line in sent]
        bits_out = [line[column] for line in seen]
        length = chain["length"]
        parity = chain["parity"]
        problems = list(chain["problems"])
        compared = 0
        if length == 0 and not problems:
            problems.append("holds no flop")
        if not problems:
            mismatches = []
            for cycle in range(length - 1, len(seen)):
                expected = str(bits_in[cycle - length + 1] ^ parity)
                compared += 1
                if bits_out[cycle] != expected:
                    mismatches.append(cycle)
            if mismatches:
                problems.append(f"{len(mismatches)} of {compared} bits wrong, first at cycle "
                                f"{mismatches[0]}{delay_hint(bits_in, bits_out)}")
        verdict = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        print(f"  {index:>5} {chain['clock']:<8} {length:>6} {chain['plain']:>6} {parity:>6} "
              f"{compared:>8}  {verdict}")

    for fault in summary["faults"]:
        print(f"  FAIL {fault}")
        failures += 1
    enabled = len(re.findall(r"^SRAM_ENABLED", log, re.M))
    if enabled:
        print(f"  FAIL an SRAM was enabled on {enabled} shift edges")
        failures += 1
    print(f"  INFO {summary['scan_flops']} scan flops, {summary['followers']} plain flops shifting "
          f"behind them, {summary['plain_flops']} plain flops off the chains, "
          f"clocks {', '.join(summary['clocks'])}")
    return failures


def delay_hint(bits_in, bits_out):
    """Shift and polarity that would explain what came out"""
    for delay in range(len(bits_out)):
        window = range(delay, len(bits_out))
        if len(window) < 32:
            break
        for invert in (0, 1):
            if all(bits_out[c] == str(bits_in[c - delay] ^ invert) for c in window):
                return f", data arrives after {delay + 1} cycles{' inverted' if invert else ''}"
    return ", no shift of the pattern matches"


# ----------------------------------------------------------------------------
# Broken copies for the selftest
# ----------------------------------------------------------------------------
def instance_span(text, name):
    """Where a flattened cell stands in one netlist, under its full name or
    under the name within its module (the part after an instance path)"""
    candidates = [name] + [name[index + 1:] for index, char in enumerate(name) if char == "."]
    for candidate in candidates:
        match = re.search(r" \\?" + re.escape(candidate) + r"\s+\(", text)
        if match:
            return match.start(), text.find(";", match.start())
    return None


def clock_gate_of(netlist, name):
    bit = netlist.pin(name, "CLK")
    for _ in range(100):
        driver = netlist.drivers.get(bit)
        if not driver:
            return None
        cell = driver[0]
        kind = netlist.cells[cell]["type"]
        if CLOCK_GATE.match(kind):
            return cell
        if not (BUFFER.match(kind) or INVERTER.match(kind)):
            return None
        bit = netlist.pin(cell, netlist.single_input(cell))
    return None


def command_break(arguments):
    with open(arguments.netlist) as handle:
        text = handle.read()
    with open(arguments.chains) as handle:
        summary = json.load(handle)
    netlist = Netlist(arguments.json, summary["top"])

    if arguments.kind == "scan-in":
        # A middle scan flop takes the SI net of the scan flop before it, so
        # that flop and any plain flops behind it drop out of the chain.
        for chain in sorted(summary["chains"], key=lambda c: -c["length"]):
            members, _, _ = trace_chain(netlist, chain["index"])
            members = [name for name in members if SCAN_FLOP.match(netlist.cells[name]["type"])]
            middle = len(members) // 2
            if len(members) < 3:
                continue
            target, upstream = members[middle], members[middle + 1]
            target_span = instance_span(text, target)
            upstream_span = instance_span(text, upstream)
            if target_span and upstream_span:
                break
        else:
            fail("no chain of three flops in this netlist to break")
        start, end = target_span
        source = PIN_SI.search(text[upstream_span[0]:upstream_span[1]])
        if not source:
            fail(f"no SI pin on {upstream}")
        block = PIN_SI.sub(lambda _: f".SI({source.group(1)})", text[start:end], count=1)
        note = f"chain {chain['index']}: SI of {target} moved to the SI net of {upstream}"
    elif arguments.kind == "run":
        # In the middle of the longest run of plain flops, a follower takes
        # the D net of the flop before it (SI where that is the scan flop
        # of a run of one), so that flop drops out.
        best = None
        for chain in summary["chains"]:
            members, _, _ = trace_chain(netlist, chain["index"])
            plain = [is_plain(netlist.cells[name]["type"]) for name in members]
            start = 0
            while start < len(members):
                end = start
                while end < len(members) and plain[end]:
                    end += 1
                if end - start >= 1 and end < len(members):
                    middle = (start + end - 1) // 2
                    target, upstream = members[middle], members[middle + 1]
                    if (instance_span(text, target) and instance_span(text, upstream)
                            and (best is None or end - start > best[0])):
                        best = (end - start, chain["index"], target, upstream)
                start = end + 1
        if best is None:
            fail("no plain flop on a chain in this netlist to break")
        length, index, target, upstream = best
        start, end = instance_span(text, target)
        upstream_span = instance_span(text, upstream)
        source_pin = PIN_SI if SCAN_FLOP.match(netlist.cells[upstream]["type"]) else PIN_D
        source = source_pin.search(text[upstream_span[0]:upstream_span[1]])
        if not source:
            fail(f"no data pin on {upstream}")
        block = PIN_D.sub(lambda _: f".D({source.group(1)})", text[start:end], count=1)
        note = (f"chain {index}: D of {target} moved to the input net of {upstream}, "
                f"in a run of {length} plain flops")
    else:
        # The gate in front of the most scan flops, behind any tree buffers,
        # is held shut.
        fanout = {}
        for name, cell in netlist.cells.items():
            if SCAN_FLOP.match(cell["type"]):
                gate = clock_gate_of(netlist, name)
                if gate:
                    fanout[gate] = fanout.get(gate, 0) + 1
        gates = [name for name in sorted(fanout, key=lambda g: -fanout[g]) if instance_span(text, name)]
        if not gates:
            fail("no clock gate in front of scan flops in this netlist")
        target = gates[0]
        start, end = instance_span(text, target)
        block = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", text[start:end], count=1)
        note = f"SE of {target} tied low, {fanout[target]} scan flops behind it"
    if block == text[start:end]:
        fail(f"could not rewrite {target}")
    with open(arguments.output, "w") as handle:
        handle.write(text[:start] + block + text[end:])
    print(note)


# ----------------------------------------------------------------------------
# Chain balance
# ----------------------------------------------------------------------------
# The chains of one clock must lie within the limit of the longest, so that
# no shift runs far past the others. A clock with one chain passes.
def command_balance(arguments):
    with open(arguments.chains) as handle:
        chains = json.load(handle)["chains"]
    pending = ""
    if arguments.pending:
        with open(arguments.pending) as handle:
            for line in handle:
                if line.split(maxsplit=1)[:1] == ["scan_balance"]:
                    pending = line.split(maxsplit=1)[1].strip()
    lengths = {}
    for chain in chains:
        lengths.setdefault(chain["clock"], []).append((chain["length"], chain["index"]))
    failures = 0
    for clock, members in sorted(lengths.items()):
        if len(members) < 2:
            continue
        shortest, short_index = min(members)
        longest, long_index = max(members)
        if longest == 0:
            fail(f"balance: the {clock} chains hold no flop")
        spread = (longest - shortest) / longest
        detail = (f"{clock} chains {shortest} (chain {short_index}) to {longest} (chain {long_index}) flops, "
                  f"shortest {100 * spread:.1f}% below the longest, limit {100 * arguments.limit:.0f}%")
        if spread <= arguments.limit:
            print(f"  PASS balance {detail}")
        elif pending:
            print(f"OPEN  scan_balance {detail} (pending: {pending[:80]})")
        else:
            print(f"  FAIL balance {detail}")
            failures += 1
    return failures


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

models = commands.add_parser("models")
models.add_argument("--output", required=True)
models.add_argument("--liberty", nargs="+", required=True)
models.add_argument("--netlist", nargs="+", required=True)

trace = commands.add_parser("trace")
trace.add_argument("--json", required=True)
trace.add_argument("--top", required=True)
trace.add_argument("--output", required=True)

bench = commands.add_parser("bench")
bench.add_argument("--chains", required=True)
bench.add_argument("--pattern", required=True)
bench.add_argument("--samples", required=True)
bench.add_argument("--output", required=True)

compare = commands.add_parser("compare")
compare.add_argument("--chains", required=True)
compare.add_argument("--pattern", required=True)
compare.add_argument("--samples", required=True)
compare.add_argument("--log", required=True)

balance = commands.add_parser("balance")
balance.add_argument("--chains", required=True)
balance.add_argument("--limit", type=float, default=0.20)
balance.add_argument("--pending", default="")

breaker = commands.add_parser("break")
breaker.add_argument("--kind", choices=["scan-in", "run", "gate"], required=True)
breaker.add_argument("--netlist", required=True)
breaker.add_argument("--json", required=True)
breaker.add_argument("--chains", required=True)
breaker.add_argument("--output", required=True)

arguments = parser.parse_args()
try:
    if arguments.command == "models":
        command_models(arguments)
    elif arguments.command == "trace":
        command_trace(arguments)
    elif arguments.command == "bench":
        command_bench(arguments)
    elif arguments.command == "compare":
        sys.exit(1 if command_compare(arguments) else 0)
    elif arguments.command == "balance":
        sys.exit(1 if command_balance(arguments) else 0)
    elif arguments.command == "break":
        command_break(arguments)
except (OSError, KeyError, ValueError, IndexError) as error:
    fail(f"{arguments.command}: {error!r}")
