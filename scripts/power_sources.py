#!/usr/bin/env python3
"""Supply feed points of the top for sign-off, at the bumps of each rail, written into its [power] table."""

import argparse
import re
import sys

MARKER = "# written by scripts/power_sources.py"


def read_def(path, vertical_layer, horizontal_layer):
    """Die box and the supply straps of each net, in um: (die, {net: {"x": [(x, y0, y1)], "y": [(y, x0, x1)]}})."""
    straps = {}
    units = None
    die = None
    net = None
    inside = False
    shape = re.compile(r"\b(\w+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = [int(value) for value in match.groups()]
            if line.startswith("SPECIALNETS"):
                inside = True
                continue
            if line.startswith("END SPECIALNETS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
                continue
            match = shape.search(line)
            if not (match and net):
                continue
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = (int(value) for value in (x0, y0, x1, y1))
            found = straps.setdefault(net, {"x": [], "y": []})
            if layer == vertical_layer and x0 == x1:
                found["x"].append((x0, min(y0, y1), max(y0, y1)))
            if layer == horizontal_layer and y0 == y1:
                found["y"].append((y0, min(x0, x1), max(x0, x1)))
    if units is None or die is None:
        sys.exit(f"error: no UNITS or DIEAREA line in {path}")
    scale = lambda rows: [tuple(value / units for value in row) for row in rows]
    return [value / units for value in die], {name: {axis: scale(rows) for axis, rows in found.items()} for name, found in straps.items()}


def lattice(low, high, pitch, through):
    """Positions of a grid of this pitch that passes through one position, from low to high."""
    first = through - pitch * int((through - low) // pitch)
    positions = []
    while first <= high:
        positions.append(first)
        first += pitch
    return positions


def nearest(lines, position, across):
    """The strap nearest a position that spans the crossing coordinate, as (distance, centre)."""
    spanning = [(abs(centre - position), centre) for centre, start, end in lines if start <= across <= end]
    return min(spanning, default=None)


def feed_points(die, straps, net, pitch, shift, tolerance):
    x_low, y_low, x_high, y_high = die
    found = straps.get(net)
    if not found or not found["x"] or not found["y"]:
        sys.exit(f"error: {net} has no straps on both layers")
    centre_x = (x_low + x_high) / 2 + shift
    centre_y = (y_low + y_high) / 2 + shift
    points = []
    worst = 0.0
    skipped = 0
    for x in lattice(x_low, x_high, pitch, centre_x):
        for y in lattice(y_low, y_high, pitch, centre_y):
            column = nearest(found["x"], x, y)
            row = nearest(found["y"], y, x)
            if column is None or row is None:
                skipped += 1
                continue
            crossing = (column[1], row[1])
            inside = x_low < crossing[0] < x_high and y_low < crossing[1] < y_high
            if not inside or nearest(found["x"], *crossing) is None or nearest(found["y"], crossing[1], crossing[0]) is None:
                skipped += 1
                continue
            worst = max(worst, column[0], row[0])
            points.append(crossing)

    # A point moved away from its bump would no longer be what the bump feeds, so the grid must have a crossing under it.
    if worst > tolerance:
        sys.exit(f"error: a {net} bump is {worst:.2f} um from the nearest crossing of its straps")
    return sorted(set(points)), worst, skipped


def table(points, comment, vertical_layer):
    lines = [comment]
    for net, rows in points.items():
        lines.append(f"sources.{net} = [")
        lines.extend(f'  ["{vertical_layer}", {x:.3f}, {y:.3f}],' for x, y in rows)
        lines.append("]")
    return lines


def rewrite(path, lines):
    with open(path) as handle:
        old = handle.read().splitlines()
    starts = [index for index, line in enumerate(old) if line.startswith(MARKER)]
    if len(starts) != 1:
        sys.exit(f"error: {path} needs exactly one line that starts with '{MARKER}'")
    end = starts[0] + 1
    while end < len(old) and (old[end].startswith("sources.") or old[end].startswith("  [") or old[end] == "]"):
        end += 1
    with open(path, "w") as handle:
        handle.write("\n".join(old[:starts[0]] + lines + old[end:]) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", help="configuration whose table is rewritten; printed when left out")
    parser.add_argument("--vertical-layer", default="M9")
    parser.add_argument("--horizontal-layer", default="M8")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--tolerance", type=float, default=1.0)
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"])
    args = parser.parse_args()

    die, straps = read_def(args.def_file, args.vertical_layer, args.horizontal_layer)
    points = {}
    for index, net in enumerate(args.nets):
        points[net], worst, skipped = feed_points(die, straps, net, args.pitch, index * args.pitch / 2, args.tolerance)
        print(f"{net}: {len(points[net])} points, at most {worst:.3f} um from their bumps, {skipped} bumps over no crossing",
              file=sys.stderr)

    comment = f"{MARKER} from the placed DEF, one point for each bump of a {args.pitch:g} um grid for each rail"
    lines = table(points, comment, args.vertical_layer)
    if args.toml:
        rewrite(args.toml, lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
