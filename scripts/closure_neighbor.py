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

# Name each direction by the side that its data enters and the row and
# column step from sender to receiver
DIRECTIONS = ("southward", "northward", "eastward", "westward")
ENTRY = {"southward": "north", "northward": "south", "eastward": "west", "westward": "east"}
STEP = {"southward": (1, 0), "northward": (-1, 0), "eastward": (0, 1), "westward": (0, -1)}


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


# Find the tile pins of a group's worst path
# A path can cross more than one tile boundary, so the receiver is the last
# input that it enters on the group's side and the sender is the last tile
# output before that input.
def crossing(paths_file, group, check):
    with open(paths_file) as handle:
        text = handle.read()
    for section in re.split(r"^== ", text, flags=re.M):
        if not section.startswith(f"{group} {check}\n"):
            continue
        pins = re.findall(r"\b(u_tile_(\d)_(\d))/((north|south|east|west)_\w+?_(in|out))(\[\d+\])?", section)
        sides = (ENTRY[group],) if group in ENTRY else tuple(OPPOSITE)
        receivers = [index for index, pin in enumerate(pins) if pin[5] == "in" and pin[4] in sides]
        if not receivers:
            raise Stop(f"the {group} {check} path of {shown(paths_file)} enters no tile by {' or '.join(sides)}")
        receiver = pins[receivers[-1]]
        side = receiver[4]
        direction = {entry: name for name, entry in ENTRY.items()}[side]
        senders = [pin for pin in pins[:receivers[-1]] if pin[5] == "out"]
        if not senders:
            return direction, f"a tie cell -> {receiver[0]}/{receiver[3]}{receiver[6]}"
        sender = senders[-1]
        row, column = STEP[direction]
        if sender[4] != OPPOSITE[side] or (int(sender[1]) + row, int(sender[2]) + column) != (int(receiver[1]), int(receiver[2])):
            raise Stop(f"the {group} {check} path of {shown(paths_file)} leaves {sender[0]} by {sender[3]} "
                       f"and enters {receiver[0]} by {receiver[3]}")
        return direction, f"{sender[0]}/{sender[3]}{sender[6]} -> {receiver[0]}/{receiver[3]}{receiver[6]}"
    raise Stop(f"{shown(paths_file)} has no {group} {check} path")


# Read one figure of a results line
def figure(run, corner, mode, group, results):
    where = f"the {corner} {mode} line of {shown(results)}"
    if not run["groups"]:
        raise Stop(f"{where} has no figures ({run['causes'] or 'no cause given'})")
    if group not in run["groups"]:
        raise Stop(f"{where} has no {group} figure")
    values = run["groups"][group]
    if values[1] is None:
        raise Stop(f"the {group} figure of {where} is not setup/hold")
    for value in values:
        if value == "none" and mode == "func":
            raise Stop(f"{where} has no {group} path in func mode")
        if value != "none" and not re.fullmatch(r"[-+]?\d+(\.\d+)?", value):
            raise Stop(f"cannot parse the {group} figure '{value}' of {where}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", default=os.path.join(ROOT, "build", "flat"), help="make flat-timing's output folder")
    parser.add_argument("--inputs", nargs="*", default=[], help="final netlists and SPEF that the results must be newer than")
    parser.add_argument("--out", required=True, help="folder for the report")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report_path = os.path.join(args.out, "neighbor.txt")

    # Remove the last report
    # A run that stops must not leave an older table behind as if it were
    # current.
    if os.path.exists(report_path):
        os.remove(report_path)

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

    # Collect the figures of each direction
    rows = []
    measured = []
    for corner in CORNERS:
        for mode in MODES:
            run = runs.get((corner, mode))
            if run is None:
                raise Stop(f"{shown(results)} has no {corner} {mode} line, run make flat-timing again")
            paths_file = os.path.join(args.flat, f"{corner}-{mode}", "paths.rpt")
            values = {}
            paths = {}
            for group in DIRECTIONS + ("neighbor",):
                values[group] = figure(run, corner, mode, group, results)
                paths[group] = []
                for check, value in zip(("setup", "hold"), values[group]):
                    if value == "none":
                        paths[group].append(("", ""))
                        continue
                    if not os.path.exists(paths_file):
                        raise Stop(f"missing {shown(paths_file)}")
                    paths[group].append(crossing(paths_file, group, check))
                    if group != "neighbor":
                        measured.append((float(value), check, f"{corner} {mode} {group}"))

            # Check the worst of all against the directions
            # The neighbor group covers the inputs of all four sides, so its
            # figure must be the lowest of the four and belong to the
            # direction that its own path travels.
            for index, check in enumerate(("setup", "hold")):
                worst = values["neighbor"][index]
                direction = paths["neighbor"][index][0]
                lowest = min((float(values[group][index]) for group in DIRECTIONS if values[group][index] != "none"),
                             default=None)
                if worst == "none" and lowest is None:
                    continue
                if worst == "none":
                    raise Stop(f"the {corner} {mode} neighbor {check} figure is none, but a direction has a path")
                if lowest != float(worst) or values[direction][index] != worst:
                    raise Stop(f"the {corner} {mode} neighbor {check} figure {worst} ps is not the {direction} "
                               f"figure {values[direction][index]} ps, the lowest of the four directions")

            for group in DIRECTIONS:
                rows.append((corner.upper(), mode, group, *values[group], paths[group][0][1], paths[group][1][1]))
            rows.append((corner.upper(), mode, "worst", *values["neighbor"],
                         paths["neighbor"][0][0], paths["neighbor"][1][0]))
            say(f"{corner} {mode}: " + ", ".join(f"{group} {'/'.join(values[group])}" for group in DIRECTIONS)
                + f", worst {'/'.join(values['neighbor'])} ps")

    # Write the report
    header = ("Corner", "Mode", "Direction", "Setup (ps)", "Hold (ps)", "Worst setup path", "Worst hold path")
    widths = [max(len(row[index]) for row in rows + [header]) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Neighbor crossings from {shown(results)}, written by scripts/closure_neighbor.py", "",
             rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", "A direction's figure is the worst path through the tile inputs on the side that its data "
              "enters (southward through north_*_in and so on). The worst row names the direction of the worst "
              "path of all four."]
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if not measured:
        raise Stop(f"{shown(results)} has no neighbor path at any corner")
    worst = {check: min(item for item in measured if item[1] == check) for check in ("setup", "hold")}
    print(f"DONE neighbor: worst setup {worst['setup'][0]:+.1f} ps ({worst['setup'][2]}), worst hold "
          f"{worst['hold'][0]:+.1f} ps ({worst['hold'][2]}) over {len(CORNERS) * len(MODES)} runs, "
          f"report in {shown(report_path)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Stop as error:
        print(f"FAIL neighbor: {error}", flush=True)
        sys.exit(1)
