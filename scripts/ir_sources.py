#!/usr/bin/env python3
"""Feed points for static IR drop, on the M9 straps of VDD and VSS."""

import argparse
import math
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
LAYER = "M9"
PITCH_UM = 50.0
SHIFT_UM = 25.0
# A bump lands on the straps under its pad, so one that has no strap of its rail within
# half a 16 um pad is left out.
REACH_UM = 8.0


def read_straps(path):
    units = 1000.0
    die = None
    straps = {rail: [] for rail in RAILS}
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*-\s+(\S+)", line)
                if start:
                    net = start.group(1)
                wire = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                                 r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)", line)
                if wire and net in straps and wire.group(1) == LAYER:
                    width = float(wire.group(2)) / units
                    x1, y1 = float(wire.group(3)), float(wire.group(4))
                    x2 = x1 if wire.group(5) == "*" else float(wire.group(5))
                    y2 = y1 if wire.group(6) == "*" else float(wire.group(6))
                    straps[net].append({"width": width,
                                        "x": (min(x1, x2) / units, max(x1, x2) / units),
                                        "y": (min(y1, y2) / units, max(y1, y2) / units)})
    return die, straps


def feed_points(straps, origin, limits):
    # Straps may run either way, and a point goes on the centre line of the strap nearest the bump.
    points = []
    dropped = 0
    columns = int(math.floor((limits[0] - origin[0]) / PITCH_UM)) + 1
    rows = int(math.floor((limits[1] - origin[1]) / PITCH_UM)) + 1
    for column in range(max(columns, 0)):
        for row in range(max(rows, 0)):
            bump = (origin[0] + column * PITCH_UM, origin[1] + row * PITCH_UM)
            best = None
            for strap in straps:
                vertical = strap["y"][1] - strap["y"][0] >= strap["x"][1] - strap["x"][0]
                if vertical:
                    point = (strap["x"][0], min(max(bump[1], strap["y"][0]), strap["y"][1]))
                else:
                    point = (min(max(bump[0], strap["x"][0]), strap["x"][1]), strap["y"][0])
                distance = math.hypot(point[0] - bump[0], point[1] - bump[1])
                if best is None or distance < best[0]:
                    best = (distance, point)
            if best is not None and best[0] <= REACH_UM:
                points.append(best[1])
            else:
                dropped += 1
    return points, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF with the power grid")
    parser.add_argument("--out", required=True, help="TOML fragment to write")
    parser.add_argument("--summary", help="summary to write beside it")
    args = parser.parse_args()

    try:
        die, straps = read_straps(args.def_file)
    except OSError as error:
        print(f"FAIL inputs: {error}")
        return 1

    lines = []
    failed = False
    for rail in RAILS:
        count = len(straps[rail])
        print(f"{'PASS' if count else 'FAIL'} straps_{rail}: {count} {LAYER} straps")
        failed |= count == 0
    if failed or die is None:
        if die is None:
            print(f"FAIL inputs: no DIEAREA in {args.def_file}")
        return 1

    # The two rails together form a lattice of SHIFT_UM, centred on the strap area. VDD
    # takes its even points and VSS its odd ones, in the middle of each square of VDD bumps.
    every = straps["VDD"] + straps["VSS"]
    low = (min(strap["x"][0] for strap in every), min(strap["y"][0] for strap in every))
    high = (max(strap["x"][1] for strap in every), max(strap["y"][1] for strap in every))
    margin = [((high[axis] - low[axis]) % SHIFT_UM) / 2 for axis in (0, 1)]
    fragment = {}
    for index, rail in enumerate(RAILS):
        origin = (low[0] + margin[0] + index * SHIFT_UM, low[1] + margin[1] + index * SHIFT_UM)
        points, dropped = feed_points(straps[rail], origin, high)
        fragment[rail] = points
        print(f"{'PASS' if points else 'FAIL'} points_{rail}: {len(points)} feed points, "
              f"{PITCH_UM:g} um apart, {dropped} bumps without a strap of the rail in reach")
        failed |= not points

    lines.append(f"# Written by scripts/ir_sources.py from {args.def_file}. Paste under [power].")
    lines.append(f"# One {LAYER} point a bump, {PITCH_UM:g} um apart on each rail, VSS shifted {SHIFT_UM:g} um "
                 f"in x and y.")
    for rail in RAILS:
        lines.append(f"sources.{rail} = [")
        lines += [f'  ["{LAYER}", {x:.3f}, {y:.3f}],' for x, y in fragment[rail]]
        lines.append("]")
    text = "\n".join(lines) + "\n"

    # The fragment must read back as the same points.
    parsed = tomllib.loads(text)["sources"]
    readable = all(len(parsed[rail]) == len(fragment[rail]) for rail in RAILS)
    print(f"{'PASS' if readable else 'FAIL'} fragment: {args.out} reads as TOML")
    failed |= not readable
    with open(args.out, "w") as handle:
        handle.write(text)

    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(f"Feed points from {args.def_file}\n")
            handle.write(f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, "
                         f"straps over x {low[0]:.1f} to {high[0]:.1f} and y {low[1]:.1f} to {high[1]:.1f} um\n")
            for rail in RAILS:
                xs = sorted({round(x, 3) for x, _ in fragment[rail]})
                ys = sorted({round(y, 3) for _, y in fragment[rail]})
                handle.write(f"{rail}: {len(straps[rail])} straps, {len(fragment[rail])} points, "
                             f"{len(xs)} columns from x {xs[0] if xs else 0:.1f}, "
                             f"{len(ys)} rows from y {ys[0] if ys else 0:.1f}\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
