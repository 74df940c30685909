#!/usr/bin/env python3
"""Limits by level and by rail"""

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("npd_tile", "npd_top")
SLVT_LIMIT = 28.0
IR_LIMITS = {"npd_tile": 1.0, "npd_top": 2.0}
IR_TOTAL = 3.0
CHAIN_LIMITS = {"npd_tile": 900, "npd_top": 1000}


class Stop(Exception):
    pass


def say(text):
    print(f"== {text}", flush=True)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# Read a check's verdict line from its log
def verdict(log, missing_pattern=r"^FAIL missing database (\S+)"):
    if not os.path.exists(log):
        raise Stop(f"missing check log {shown(log)}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    lines = re.findall(r"^(PASS|FAIL) (.*)$", text, re.M)
    if not lines:
        raise Stop(f"{shown(log)} holds no PASS or FAIL line")
    status, message = lines[-1]
    missing = re.search(missing_pattern, text, re.M)
    return status, message, text, missing[1] if missing else None


def vt_figure(checks, level):
    log = os.path.join(checks, f"vt-{level.split('_')[1]}.log")
    status, message, text, missing = verdict(log)
    if missing:
        return None, f"not yet measured, no {shown(missing)}"
    row = re.search(rf"^{level}\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s*$", text, re.M)
    if not row:
        raise Stop(f"{shown(log)} has no count line for {level} ({status} {message})")
    slvt, cells, share = int(row[2]), int(row[4]), float(row[5])
    return share, f"{slvt:,} of {cells:,} cells ({status})"


def utilization_figure(checks):
    log = os.path.join(checks, "utilization.log")
    status, message, text, missing = verdict(log)
    if missing:
        return None, f"not yet measured, no {shown(missing)}"
    final = re.search(r"^final\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)", text, re.M)
    start = re.search(r"^floorplan\s+\d+\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+([\d.]+)", text, re.M)
    if not final or not start:
        raise Stop(f"{shown(log)} has no floorplan and final lines ({status} {message})")
    return float(final[1]), f"floorplan stage {float(start[1]):.1f}% ({status})"


def slices_figure(checks):
    log = os.path.join(checks, "slices.log")
    status, message, text, missing = verdict(log)
    if missing:
        return None, f"not yet measured, no {shown(missing)}"
    if status == "PASS":
        match = re.fullmatch(r"all (\d+) slice registers of (\d+) hidden units lie in their bands", message)
        if not match:
            raise Stop(f"cannot parse '{message}' in {shown(log)}")
        total = int(match[1])
        inside = total
    else:
        match = re.fullmatch(r"(\d+) of (\d+) slice registers out of their bands.*", message)
        if not match:
            raise Stop(f"{shown(log)} failed without a band count: {message}")
        total = int(match[2])
        inside = total - int(match[1])
    farthest = [float(value) for value in re.findall(r"^\d+\s+\d+\s+\d+\s+\d+\s+([\d.]+)\s*$", text, re.M)]
    if not farthest:
        raise Stop(f"{shown(log)} has no unit lines")
    return (inside, total), f"farthest {max(farthest):.2f} um outside its box ({status})"


def chain_figure(scan, level, netlist):
    chains = os.path.join(scan, level, f"{level}.chains")
    log = os.path.join(scan, f"{level}.log")
    if not os.path.exists(netlist):
        return None, f"not yet measured, no {shown(netlist)}"
    if not os.path.exists(log):
        raise Stop(f"missing scan trace log {shown(log)}")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if f"SCAN_SHIFT PASS: {level}" not in text:
        failed = re.findall(r"^SCAN_SHIFT FAIL.*$", text, re.M)
        raise Stop(f"the scan shift of {level} did not pass ({failed[0] if failed else 'no verdict'}), see {shown(log)}")
    if not os.path.exists(chains) or os.path.getmtime(chains) < os.path.getmtime(netlist):
        raise Stop(f"no chain list {shown(chains)} newer than {shown(netlist)}")
    lengths = {}
    with open(chains) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Stop(f"cannot parse line {number} of {shown(chains)}")
            lengths.setdefault(fields[3], []).append(int(fields[1]))
    if not lengths:
        raise Stop(f"{shown(chains)} lists no chain")
    longest = max(max(values) for values in lengths.values())
    words = "; ".join(f"{len(values)} on {clock}, {min(values)} to {max(values)}" for clock, values in sorted(lengths.items()))
    return longest, words


# Read one level's static IR drop by rail from its sign-off report
def ir_figures(signoff, level):
    path = os.path.join(signoff, level, "report.json")
    if not os.path.exists(path):
        return None, f"not yet measured, no sign-off run ({shown(path)})"
    try:
        with open(path) as handle:
            report = json.load(handle)
        check = report["checks"].get("ir")
    except (OSError, ValueError, KeyError, AttributeError) as error:
        raise Stop(f"cannot read {shown(path)}: {error}")
    if check is None:
        return None, f"not yet measured, the sign-off run in {shown(path)} left out the ir check"
    rails = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([\d.eE+-]+) %", item.get("text", ""))
        if item.get("status") == "error" or not value:
            return None, f"not measured by sign-off: {item.get('text', '')}"
        rails[match[1]] = (float(value[1]), item.get("status"))
    if not rails:
        return None, f"not measured by sign-off, no drop item in {shown(path)} ({check.get('status')})"
    return rails, f"{shown(path)} ({report.get('verdict')})"


def table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--checks", required=True, help="folder of the check logs")
    parser.add_argument("--scan", required=True, help="folder of the scan shift runs")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"), help="sign-off output folder")
    parser.add_argument("--tile-netlist", default=os.path.join(ROOT, "build", "npd_tile", "final.v"))
    parser.add_argument("--top-netlist", default=os.path.join(ROOT, "build", "npd_top", "final.v"))
    parser.add_argument("--out", required=True, help="folder for the report")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "limits.txt")
    netlists = {"npd_tile": args.tile_netlist, "npd_top": args.top_netlist}
    rows = []
    waiting = []
    blocked = []

    # A figure that needs a final database or netlist fails the run while
    # it is missing. One that needs a sign-off run does not.
    def add(limit, level, value, text, bar, judge, required=True):
        if value is None:
            waiting.append(f"{limit} {level}")
            if required:
                blocked.append(f"{limit} {level}")
            rows.append((limit, level, "not yet measured", bar, "", text))
        else:
            rows.append((limit, level, value, bar, "met" if judge else "missed", text))
        say(f"{limit}, {level}: {rows[-1][2]} {rows[-1][4]}")

    # Read the checks of mk/checks.mk
    for level in LEVELS:
        share, text = vt_figure(args.checks, level)
        add("SLVT share", level, None if share is None else f"{share:.1f}%", text, f"{SLVT_LIMIT:.0f}%",
            share is not None and share <= SLVT_LIMIT)
    utilization, text = utilization_figure(args.checks)
    add("utilization", "npd_tile", None if utilization is None else f"{utilization:.1f}%", text, "75%",
        utilization is not None and utilization <= 75.0)
    bands, text = slices_figure(args.checks)
    add("slice bands", "npd_tile", None if bands is None else f"{bands[0]:,} of {bands[1]:,}", text, "all",
        bands is not None and bands[0] == bands[1])

    # Read the scan trace
    for level in LEVELS:
        longest, text = chain_figure(args.scan, level, netlists[level])
        add("longest chain", level, None if longest is None else f"{longest} flops", text,
            f"{CHAIN_LIMITS[level]}", longest is not None and longest <= CHAIN_LIMITS[level])

    # Read the static IR drop from sign-off
    drops = {}
    for level in LEVELS:
        rails, text = ir_figures(args.signoff, level)
        drops[level] = rails
        if rails is None:
            add("IR drop", level, None, text, f"{IR_LIMITS[level]:g}%", False, required=False)
            continue
        for rail, (value, status) in sorted(rails.items()):
            add(f"IR drop {rail}", level, f"{value:.2f}%", f"{text}, item {status}", f"{IR_LIMITS[level]:g}%",
                value <= IR_LIMITS[level])
    if all(drops.values()):
        for rail in sorted(set(drops["npd_tile"]) | set(drops["npd_top"])):
            if rail not in drops["npd_tile"] or rail not in drops["npd_top"]:
                add(f"IR drop {rail}", "sum", None, "not measured at both levels", f"{IR_TOTAL:g}%", False, required=False)
                continue
            total = drops["npd_tile"][rail][0] + drops["npd_top"][rail][0]
            add(f"IR drop {rail}", "sum", f"{total:.2f}%", "tile plus top", f"{IR_TOTAL:g}%", total <= IR_TOTAL)
    else:
        add("IR drop", "sum", None, "needs both levels' sign-off runs", f"{IR_TOTAL:g}%", False, required=False)

    # Write the report
    lines = ["Limits by level and by rail, written by scripts/closure_limits.py", ""]
    lines += table(("Limit", "Level", "Measured", "Limit value", "Verdict", "Source"), rows)
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    missed = [f"{row[0]} {row[1]}" for row in rows if row[4] == "missed"]
    summary = (f"{len(rows) - len(waiting)} figures measured, {len(missed)} missed"
               + (f" ({', '.join(missed)})" if missed else "") + f", {len(waiting)} not yet measured")
    if blocked:
        print(f"FAIL limits: no final input for {', '.join(blocked)}; {summary}, report in {shown(report_path)}")
        return 1
    print(f"DONE limits: {summary}, report in {shown(report_path)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print(f"FAIL limits: {error}", flush=True)
        sys.exit(1)
