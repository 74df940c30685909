#!/usr/bin/env python3
"""Neighbor crossings from flat timing"""

import argparse
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}


class Stop(Exception):
    pass


def say(text):
    print(f"== {text}", flush=True)


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + os.sep) else path


# Read make flat-timing's results file
def read_results(path):
    runs = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            figures, _, causes = line.partition(" | ")
            fields = figures.split()
            if len(fields) < 3 or fields[0] not in CORNERS or fields[1] not in MODES or fields[2] not in ("PASS", "FAIL"):
                raise Stop(f"cannot parse line {number} of {shown(path)}: '{line[:80]}'")
            groups = {}
            for field in fields[3:]:
                match = re.fullmatch(r"(\w+)=([-+\d.]+|none|n/a)(?:/([-+\d.]+|none))?", field)
                if not match:
                    raise Stop(f"cannot parse '{field}' on line {number} of {shown(path)}")
                groups[match[1]] = (match[2], match[3])
            runs[(fields[0], fields[1])] = {"verdict": fields[2], "groups": groups, "causes": causes}
    if not runs:
        raise Stop(f"{shown(path)} holds no run")
    return runs


# Find the tile pins of the worst neighbor paths
def crossing(paths_file, check):
    with open(paths_file) as handle:
        text = handle.read()
    sections = re.split(r"^== ", text, flags=re.M)
    for section in sections:
        if not section.startswith(f"neighbor {check}\n"):
            continue
        pins = re.findall(r"\b(u_tile_(\d)_(\d))/((north|south|east|west)_\w+?_(in|out))(\[\d+\])?", section)
        senders = [pin for pin in pins if pin[5] == "out"]
        receivers = [pin for pin in pins if pin[5] == "in"]
        if not receivers:
            raise Stop(f"the neighbor {check} path of {shown(paths_file)} passes no tile input")
        receiver = receivers[-1]
        side = receiver[4]
        direction = {"west": "eastward", "east": "westward", "north": "southward", "south": "northward"}[side]
        sender = senders[-1] if senders else None
        if sender and sender[4] != OPPOSITE[side]:
            raise Stop(f"the neighbor {check} path of {shown(paths_file)} leaves {sender[0]} by {sender[3]} "
                       f"and enters {receiver[0]} by {receiver[3]}")
        source = f"{sender[0]}/{sender[3]}{sender[6]}" if sender else "a tie cell"
        return direction, f"{source} -> {receiver[0]}/{receiver[3]}{receiver[6]}"
    raise Stop(f"{shown(paths_file)} has no neighbor {check} path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "flat"), help="make flat-timing's output folder")
    parser.add_argument("--inputs", nargs="*", default=[], help="final netlists and SPEF that the results must be newer than")
    parser.add_argument("--out", required=True, help="folder for the report")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "neighbor.txt")

    # Check the inputs
    missing = [path for path in args.inputs if not os.path.exists(path)]
    results = os.path.join(args.flat, "results.txt")
    if missing or not os.path.exists(results):
        reason = (f"missing {', '.join(shown(path) for path in missing)}" if missing
                  else f"missing {shown(results)}, run make flat-timing")
        with open(report_path, "w") as handle:
            handle.write(f"Neighbor crossings: not yet measured, {reason}\n")
        raise Stop(f"not yet measured, {reason}")
    newest = max((os.path.getmtime(path) for path in args.inputs), default=0)
    if os.path.getmtime(results) < newest:
        raise Stop(f"{shown(results)} is older than the final netlists and SPEF, run make flat-timing again")
    say(f"reading {shown(results)}")
    runs = read_results(results)

    # Collect the neighbor figures
    rows = []
    for corner in CORNERS:
        for mode in MODES:
            run = runs.get((corner, mode))
            if run is None:
                note = "not measured, make flat-timing runs SS and FF only" if corner == "tt" else "no line in the results"
                rows.append((corner.upper(), mode, "", "", "", "", note))
                continue
            if "neighbor" not in run["groups"]:
                raise Stop(f"the {corner} {mode} line of {shown(results)} has no neighbor figure ({run['causes'] or 'no cause given'})")
            setup, hold = run["groups"]["neighbor"]
            if hold is None:
                raise Stop(f"the {corner} {mode} neighbor figure of {shown(results)} is not setup/hold")
            paths_file = os.path.join(args.flat, f"{corner}-{mode}", "paths.rpt")
            found = []
            for check, value in (("setup", setup), ("hold", hold)):
                if value == "none":
                    found.append(("none", ""))
                    continue
                if not os.path.exists(paths_file):
                    raise Stop(f"missing {shown(paths_file)}")
                found.append(crossing(paths_file, check))
            rows.append((corner.upper(), mode, setup, hold, found[0][0], found[1][0],
                         f"setup {found[0][1]}; hold {found[1][1]}" if setup != "none" else ""))
            say(f"{corner} {mode}: neighbor setup {setup} ps ({found[0][0]}), hold {hold} ps ({found[1][0]})")

    # Write the report
    header = ("Corner", "Mode", "Setup (ps)", "Hold (ps)", "Worst setup", "Worst hold", "Paths")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Neighbor crossings from {shown(results)}, written by scripts/closure_neighbor.py", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", "Each figure is the worst path through any tile's neighbor input. The other directions' worst "
              "paths are not in the flat timing report."]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    measured = [row for row in rows if row[2] not in ("", "none")]
    if not measured:
        raise Stop(f"{shown(results)} has no neighbor path at any corner")
    worst_setup = min(float(row[2]) for row in measured)
    worst_hold = min(float(row[3]) for row in measured)
    print(f"DONE neighbor: worst setup {worst_setup:+.1f} ps, worst hold {worst_hold:+.1f} ps over "
          f"{len(measured)} runs, report in {shown(report_path)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print(f"FAIL neighbor: {error}", flush=True)
        sys.exit(1)
