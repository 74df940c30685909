#!/usr/bin/env python3
"""Marker latency and round throughput against the matcher's window"""

import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 0.943
WINDOW_NS = 170.0
LATENCY_LIMIT = 160
ROUND_LIMIT = 64
EVENT_LIMIT = 32


class Stop(Exception):
    pass


def say(text):
    print(f"== {text}", flush=True)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


def bench_sources():
    path = os.path.join(ROOT, "designs", "npd_top.json")
    try:
        with open(path) as handle:
            design = json.load(handle)
        files = design["files"] + design["bench"]["files"]
    except (OSError, ValueError, KeyError) as error:
        raise Stop(f"cannot read the file list of {shown(path)}: {error}")
    missing = [name for name in files if not os.path.isfile(os.path.join(ROOT, name))]
    if missing:
        raise Stop(f"missing source {missing[0]}")
    return files


def run_tool(command, log, seconds):
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except FileNotFoundError:
            raise Stop(f"{command[0]} not found")
        except subprocess.TimeoutExpired:
            raise Stop(f"{os.path.basename(command[0])} timed out after {seconds} s, see {shown(log)}")
    if result.returncode != 0:
        raise Stop(f"{os.path.basename(command[0])} stopped with exit code {result.returncode}, see {shown(log)}")
    return time.monotonic() - start


def parse_run(text, log):
    # Leave out Verilator's closing report, which follows the verdict
    lines = [line for line in text.splitlines()
             if line.strip() and not re.match(r"- (Verilator|S i m u l a t i o n|.*: Verilog \$finish)", line)]
    if not lines or lines[-1].strip() != "BENCH PASS":
        failed = [line for line in lines if "BENCH FAIL" in line]
        raise Stop(f"the workload run did not end with BENCH PASS ({failed[0] if failed else 'no verdict'}), see {shown(log)}")
    figures = {}
    for line in lines:
        if line.startswith("FIGURE"):
            match = re.fullmatch(r"FIGURE (\w+) (\d+)\s*", line)
            if not match:
                raise Stop(f"cannot parse the line '{line}' of {shown(log)}")
            figures[match[1]] = int(match[2])
    for name in ("round_cycles", "marker_latency"):
        if name not in figures:
            raise Stop(f"the workload run printed no FIGURE {name}, see {shown(log)}")
    burst = re.search(r"burst: (\d+) rounds, (\d+) end markers over (\d+) cycles, mean ([\d.]+)", text)
    if not burst:
        raise Stop(f"the workload run printed no burst line, see {shown(log)}")
    figures["burst"] = tuple(float(value) for value in burst.groups())
    return figures


# Count the residual records of each round of a case
def round_sizes(path):
    sizes = []
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            word = line.strip()
            if not re.fullmatch(r"[0-9a-fA-F]{16}", word):
                raise Stop(f"cannot parse line {number} of {shown(path)}")
            beat = int(word, 16)
            records = [(beat >> (16 * slot)) & 0xFFFF for slot in range(4)]
            for record in records:
                if record == 0xFFFF:
                    continue
                if record & 0x7FF == 0:
                    sizes.append(count)
                    count = 0
                else:
                    count += 1
    if count:
        raise Stop(f"{shown(path)} ends with {count} records after its last end marker")
    if not sizes:
        raise Stop(f"{shown(path)} holds no end marker")
    return sizes


def rtl_figures(out, seconds):
    work = os.path.join(out, "bench")
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "obj", "npd_tb")
    if os.path.exists(image):
        os.remove(image)
    say(f"building the bench with Verilator in {shown(work)}")
    command = ["verilator", "--binary", "--timing", "-j", "4", "--build-jobs", "4", "-Wno-fatal",
               "--top-module", "npd_tb", "--timescale", "1ns/1ps", "-Mdir", os.path.join(work, "obj"),
               "-o", "npd_tb"] + bench_sources()
    took = run_tool(command, os.path.join(work, "build.log"), seconds)
    if not os.path.isfile(image):
        raise Stop("Verilator built no bench")
    say(f"bench built in {took:.0f} s")
    log = os.path.join(work, "workload.log")
    took = run_tool([image, "+test=workload", f"+period_ns={PERIOD_NS}"], log, seconds)
    with open(log) as handle:
        figures = parse_run(handle.read(), log)
    say(f"workload run passed in {took:.1f} s: round_cycles {figures['round_cycles']}, "
        f"marker_latency {figures['marker_latency']}")
    return figures


# Read the figures of a sign-off run, if one exists
def signoff_figures(folder, level):
    path = os.path.join(folder, level, "report.json")
    if not os.path.exists(path):
        return None, f"no sign-off run ({shown(path)} is missing)"
    try:
        with open(path) as handle:
            report = json.load(handle)
        figures = report["figures"]
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError) as error:
        raise Stop(f"cannot read {shown(path)}: {error}")
    found = {"verdict": verdict}
    for name in ("bench_round_cycles", "bench_marker_latency"):
        if name in figures:
            found[name] = figures[name]
    gates = {}
    for log in sorted(glob.glob(os.path.join(folder, level, "gatesim", "final", "run.test=workload.*.log"))):
        with open(log, errors="replace") as handle:
            text = handle.read()
        for name in ("round_cycles", "marker_latency"):
            values = re.findall(rf"^FIGURE {name} (\d+)\s*$", text, re.M)
            if values:
                gates.setdefault(name, []).append(int(values[-1]))
    found["gatesim"] = gates
    return found, path


def cycles_ns(cycles):
    return cycles * PERIOD_NS


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder for the bench build and the report")
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff"), help="sign-off output folder")
    parser.add_argument("--case", default=os.path.join(ROOT, "tests", "cases", "workload"), help="workload case folder")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the build and for the run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "latency.txt")

    # Check the case
    expect = os.path.join(args.case, "expect_1.hex")
    if not os.path.isfile(expect):
        raise Stop(f"missing paced segment {shown(expect)}")
    sizes = round_sizes(expect)
    largest = max(sizes)
    full = sum(size == EVENT_LIMIT for size in sizes)
    say(f"paced segment: {len(sizes)} rounds, {min(sizes)} to {largest} residual events, {full} with exactly {EVENT_LIMIT}")
    if largest > EVENT_LIMIT:
        raise Stop(f"a paced round of {shown(expect)} holds {largest} residual events, over the {EVENT_LIMIT} of the latency rule")
    if full == 0:
        raise Stop(f"no paced round of {shown(expect)} holds {EVENT_LIMIT} residual events")

    # Run the bench on the RTL
    rtl = rtl_figures(args.out, args.timeout)

    # Read the sign-off runs
    signoff = {}
    for level in ("npd_tile", "npd_top"):
        figures, source = signoff_figures(args.signoff, level)
        signoff[level] = (figures, source)
        say(f"{level} sign-off: {'found ' + source if figures else source}")

    # Write the report
    rows = []
    latency = rtl["marker_latency"]
    rounds = rtl["round_cycles"]
    rows.append(("RTL bench, own run", str(latency), f"{cycles_ns(latency):.1f}", str(rounds),
                 f"{cycles_ns(rounds):.1f}", shown(os.path.join(args.out, "bench", "workload.log"))))
    for level, (figures, source) in signoff.items():
        if not figures:
            rows.append((f"{level} sign-off bench", "not yet measured", "", "", "", source))
            rows.append((f"{level} sign-off gatesim", "not yet measured", "", "", "", source))
            continue
        for label, latency_value, round_value in (
                ("bench", figures.get("bench_marker_latency"), figures.get("bench_round_cycles")),
                ("gatesim", max(figures["gatesim"].get("marker_latency", []), default=None),
                 max(figures["gatesim"].get("round_cycles", []), default=None))):
            if latency_value is None or round_value is None:
                rows.append((f"{level} sign-off {label}", "not in the run", "", "", "", source))
                continue
            rows.append((f"{level} sign-off {label}", f"{latency_value:g}", f"{cycles_ns(latency_value):.1f}",
                         f"{round_value:g}", f"{cycles_ns(round_value):.1f}", f"{shown(source)} ({figures['verdict']})"))

    header = ("Source", "Latency (cycles)", "Latency (ns)", "Round (cycles)", "Round (ns)", "Record")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Marker latency and throughput, written by scripts/closure_latency.py at {PERIOD_NS} ns", "",
             f"Paced rounds: {len(sizes)}, residual events {min(sizes)} to {largest}, {full} with exactly {EVENT_LIMIT}.",
             f"Burst: {int(rtl['burst'][0])} rounds, {int(rtl['burst'][1])} end markers over "
             f"{int(rtl['burst'][2])} cycles, mean {rtl['burst'][3]:.3f} cycles.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "",
              f"Limits: latency {LATENCY_LIMIT} cycles ({cycles_ns(LATENCY_LIMIT):.1f} ns) inside the matcher's "
              f"{WINDOW_NS:.0f} ns, one round per {ROUND_LIMIT} cycles ({cycles_ns(ROUND_LIMIT):.1f} ns)."]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    margin = WINDOW_NS - cycles_ns(latency)
    if latency > LATENCY_LIMIT or rounds > ROUND_LIMIT or margin < 0:
        print(f"FAIL latency: marker latency {latency} cycles ({cycles_ns(latency):.1f} ns), "
              f"round {rounds} cycles, report in {shown(report_path)}")
        return 1
    print(f"DONE latency: marker latency {latency} cycles ({cycles_ns(latency):.1f} ns, {margin:.1f} ns inside "
          f"the {WINDOW_NS:.0f} ns window), one round per {rounds} cycles, report in {shown(report_path)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print(f"FAIL latency: {error}", flush=True)
        sys.exit(1)
