#!/usr/bin/env python3
"""Hand-off scan description"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tb", "scan_shift"))
from netlist import NetlistError  # noqa: E402
from scan_shift import CELL_LIBERTY, LIMITS, MACRO_LIBERTY  # noqa: E402
from trace_chains import is_scan_enable, trace_design  # noqa: E402

CASE = re.compile(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?(\w+)\}?\]")
LISTED = re.compile(r"^chain (\d+) clock (\S+) flops (\d+) first (\S+) last (\S+)$")


class ScanError(Exception):
    pass


def say(text):
    print(f"[handoff_scan] {text}", flush=True)


def mode_settings(path):
    with open(path) as handle:
        settings = {port: int(value) for value, port in CASE.findall(handle.read())}
    for port in ("scan_en", "test_mode"):
        if port not in settings:
            raise ScanError(f"{path} sets no case value on {port}")
    return {port: settings[port] for port in ("scan_en", "test_mode")}


def listed_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            match = LISTED.match(line.strip())
            if not match:
                raise ScanError(f"cannot parse line {number} of {path}")
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return chains


def clock_gates(trace, cells):
    """Clock gates of every module in the trace, and those whose test enable is not scan_en"""
    counts = {}
    wrong = []
    modules = [trace] + list(trace.subtraces.values())
    for module in modules:
        count = 0
        for instance in module.instances.values():
            cell = cells.get(instance.cell)
            if cell is None or not cell.clock_gate:
                continue
            count += 1
            source = module.trace_back(instance.bits.get("SE"))
            if not is_scan_enable(source):
                wrong.append(f"{module.module.name}/{instance.name} SE from {module.describe(source)}")
        counts[module.module.name] = count
    return counts, wrong


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LIMITS))
    parser.add_argument("--netlist", action="extend", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="the stitched chain list of the scan stage")
    parser.add_argument("--func-sdc", required=True)
    parser.add_argument("--shift-sdc", required=True)
    parser.add_argument("--header", required=True, help="generator line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        modes = {"func": mode_settings(args.func_sdc), "shift": mode_settings(args.shift_sdc)}
        listed = listed_chains(args.chains)
        patterns = CELL_LIBERTY + (MACRO_LIBERTY if args.level == "npd_top" else [])
        passed, _, cells, trace = trace_design(args.level, args.netlist, patterns, LIMITS[args.level])
        if not passed:
            raise ScanError("the chains are broken or out of limits")

        # Compare with the stitched list
        for index, (clock, length) in sorted(listed.items()):
            chain = trace.chains.get(index)
            if chain is None:
                raise ScanError(f"chain {index} of {args.chains} is not in the netlist")
            traced = (next(iter(chain.domains)), chain.length)
            if traced != (clock, length):
                raise ScanError(f"chain {index} traces as {traced[1]} flops on {traced[0]}, "
                                f"{args.chains} lists {length} on {clock}")
        say(f"{len(listed)} chains of {args.chains} match the trace")

        # Check the clock gates' test enable
        gates, wrong = clock_gates(trace, cells)
        if wrong:
            for text in wrong[:5]:
                say(f"  {text}")
            raise ScanError(f"{len(wrong)} clock gates take their test enable from another net than scan_en")
        say(f"{sum(gates.values())} clock gates, every one with its test enable from scan_en")
    except (NetlistError, ScanError, OSError) as error:
        print(f"HANDOFF_SCAN FAIL {args.level}: {error}")
        return 1

    # Describe each chain
    chains = []
    for index, chain in sorted(trace.chains.items()):
        domain = next(iter(chain.domains))
        entry = {
            "index": index,
            "scan_in": f"scan_in[{index}]",
            "scan_out": f"scan_out[{chain.end}]",
            "clock": domain,
            "edge": "rising",
            "length": chain.length,
            "inverting": bool(chain.parity),
            "scan_out_held_low_in_func": bool(chain.gated),
        }
        head = chain.first.split("/")[0]
        instance = trace.instances.get(head)
        if instance is not None and instance.cell in trace.subtraces:
            entry["through"] = head
        entry["first_flop"] = chain.first
        entry["last_flop"] = chain.last
        chains.append(entry)

    description = {
        "generated_by": args.header,
        "design": args.level,
        "netlists": [os.path.basename(path) for path in args.netlist],
        "constraints": {"func": os.path.basename(args.func_sdc), "shift": os.path.basename(args.shift_sdc)},
        "modes": modes,
        "scan_enable": "scan_en, 1 in shift: every scan flop takes SI and every clock gate is open",
        "clock_gates": {"count": sum(gates.values()), "test_enable": "scan_en", "by_module": gates},
        "held_scan_out": "a chain with scan_out_held_low_in_func ends in an AND with scan_en, so its scan_out "
                         "reads 0 while scan_en is 0",
        "inverting": "scan_out equals scan_in of length cycles before, inverted when inverting is true",
        "chains": chains,
    }
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")
    lengths = [entry["length"] for entry in chains]
    say(f"{len(chains)} chains, {sum(lengths)} flops, longest {max(lengths)}, "
        f"{sum(entry['inverting'] for entry in chains)} inverting, "
        f"{sum(entry['scan_out_held_low_in_func'] for entry in chains)} held low in func")
    print(f"HANDOFF_SCAN PASS {args.level}: {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
