#!/usr/bin/env python3
# ============================================================================
# area_by_module.py  Synthesized cells and area by module and kind
# ============================================================================
"""Reads the Yosys stat report of one or more hierarchical syntheses and
prints, for each module, the cell count and area by kind of cell. Copies
of one module are added together. A line of the report that is neither a
known header nor a cell row stops the script."""

import re
import sys

KINDS = [
    ("flops",              r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)"),
    ("clock gates",        r"^ICG"),
    ("adders, compressors", r"^(XOR|XNOR|MAJ|FA|HA)"),
    ("and-or, mux",        r"^(AO|OA|AOI|OAI)\d"),
    ("buffers, inverters", r"^(BUF|INV|HB|CKINV)"),
    ("ties",               r"^TIE"),
    ("other gates",        r"^(AND|OR|NAND|NOR|A2O|O2A)"),
]

HEADER = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+(-|[0-9.eE+-]+)\s+(\S+_ASAP7_75t_\w+|\S+)$")
SKIP = re.compile(r"^\s+(\d+)\s+(-|[0-9.eE+-]+)\s+(wires|wire bits|public wires|public wire bits|ports|port bits|cells|memories|memory bits|processes|submodules)$")


def kind_of(cell):
    for name, pattern in KINDS:
        if re.match(pattern, cell):
            return name
    return None


def module_name(header):
    # rcx_slot_mixer$rcx_port.g_slot[0].u_slot_mixer -> rcx_slot_mixer
    return header.lstrip("\\").split("$")[0]


def read(path, table):
    module = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = HEADER.match(line)
            if match:
                module = None if match.group(1) == "design hierarchy" else module_name(match.group(1))
                continue
            if module is None or not line.strip():
                continue
            if SKIP.match(line) or line.strip().startswith(("+", "|", "Chip area", "Local", "of which")):
                continue
            match = CELL.match(line)
            if not match:
                sys.exit(f"area_by_module: unparsed line in {path}: {line!r}")
            count, cell = int(match.group(1)), match.group(3)
            area = 0.0 if match.group(2) == "-" else float(match.group(2))
            # submodules and macros are counted where they stand
            if "$" in cell or cell.startswith(("rcx_", "weyburn", "fakeram")):
                continue
            kind = kind_of(cell)
            if kind is None:
                sys.exit(f"area_by_module: cell of no known kind in {path}: {cell}")
            entry = table.setdefault(module, {})
            cells, total = entry.get(kind, (0, 0.0))
            entry[kind] = (cells + count, total + area)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: area_by_module.py SYNTH_STAT.txt [...]")
    table = {}
    for path in sys.argv[1:]:
        read(path, table)
    if not table:
        sys.exit("area_by_module: no module found")
    kinds = [name for name, _ in KINDS]
    print(f"{'module':<20} {'cells':>7} {'area':>9}  " + "  ".join(f"{k:>20}" for k in kinds))
    grand_cells = 0
    grand_area = 0.0
    for module in sorted(table):
        entry = table[module]
        cells = sum(c for c, _ in entry.values())
        area = sum(a for _, a in entry.values())
        grand_cells += cells
        grand_area += area
        row = "  ".join(f"{entry.get(k, (0, 0.0))[1]:>20.1f}" for k in kinds)
        print(f"{module:<20} {cells:>7} {area:>9.1f}  {row}")
    print(f"{'total':<20} {grand_cells:>7} {grand_area:>9.1f}")


if __name__ == "__main__":
    main()
