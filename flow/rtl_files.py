#!/usr/bin/env python3
"""RTL file list of one level for synthesis."""

import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE_MODEL = "rtl/npd_clock_gate.sv"
CLOCK_GATE_CELL = "flow/npd_clock_gate_asap7.sv"


def listed_files(level):
    for name in (f"designs/{level}.json", "design.json"):
        path = os.path.join(ROOT, name)
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            design = json.load(handle)
        if design.get("top") == level:
            return design["files"]
    return None


def fallback_files():
    # Read every RTL file, package first, until the file lists exist
    files = sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl/*.sv")))
    packages = [path for path in files if path.endswith("_pkg.sv")]
    return packages + [path for path in files if path not in packages]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: rtl_files.py LEVEL")
    level = sys.argv[1]
    files = listed_files(level) or fallback_files()
    if not files:
        sys.exit(f"rtl_files.py: no RTL found for {level}")

    # Swap the behavioural clock gate for the one that instantiates the ICG cell
    files = [CLOCK_GATE_CELL if path == CLOCK_GATE_MODEL else path for path in files]
    if CLOCK_GATE_CELL not in files:
        files.append(CLOCK_GATE_CELL)
    print(" ".join(os.path.join(ROOT, path) for path in files))


if __name__ == "__main__":
    main()
