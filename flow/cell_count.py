#!/usr/bin/env python3
"""Cell count of a synthesized netlist."""

import collections
import re
import sys

CELL = re.compile(r"^\s*(\S+)\s+(\S+)\s*\($")
MODULE = re.compile(r"^module\s+(\S+?)\s*\(")


def read_modules(path):
    modules = collections.OrderedDict()
    current = None
    with open(path) as handle:
        for line in handle:
            match = MODULE.match(line)
            if match:
                current = match.group(1).lstrip("\\")
                modules[current] = collections.Counter()
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = CELL.match(line)
            if current and match and match.group(1) not in ("module", "input", "output", "wire", "assign", ")"):
                modules[current][match.group(1).lstrip("\\")] += 1
    return modules


def flatten(modules, name, totals, times=1):
    for cell, count in modules[name].items():
        if cell in modules:
            flatten(modules, cell, totals, times * count)
        else:
            totals[cell] += times * count


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_count.py NETLIST TOP")
    netlist, top = sys.argv[1:]
    modules = read_modules(netlist)
    if top not in modules:
        sys.exit(f"cell_count.py: no module {top} in {netlist}")
    totals = collections.Counter()
    flatten(modules, top, totals)
    if not totals:
        sys.exit(f"cell_count.py: no cells found in {netlist}")

    # Count by kind and threshold voltage
    cells = sum(totals.values())
    flops = sum(n for cell, n in totals.items() if re.match(r"(DFF|SDF)", cell))
    gates = sum(n for cell, n in totals.items() if cell.startswith("ICG"))
    slvt = sum(n for cell, n in totals.items() if cell.endswith("_SL"))
    macros = sum(n for cell, n in totals.items() if "ASAP7" not in cell)
    print(f"{top}: {cells} cells, {flops} flops, {gates} clock gates, {macros} macros, "
          f"{slvt} SLVT ({100.0 * slvt / cells:.1f}%)")


if __name__ == "__main__":
    main()
