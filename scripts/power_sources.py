#!/usr/bin/env python3
"""Supply feed points on the M9 straps of a DEF, in a grid of one pitch for each rail, as TOML."""

import argparse
import re
import sys


def straps(path, layer):
    """Vertical straps of each supply net on one layer: net -> list of (x, y0, y1) in um."""
    found = {}
    units = None
    net = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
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
            match = re.search(rf"\b{layer} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net:
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                if x0 == x1:
                    found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    if units is None:
        sys.exit(f"error: no UNITS line in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    found = straps(args.def_file, args.layer)
    print(f"# written by scripts/power_sources.py from the placed DEF: one point every {args.pitch:g} um on the {args.layer} straps of each rail")
    for net in args.nets:
        lines = sorted(found.get(net, []))
        if not lines:
            sys.exit(f"error: no {args.layer} straps of {net} in {args.def_file}")
        points = []
        next_x = None
        for x, y0, y1 in lines:
            if next_x is not None and x < next_x - 1e-6:
                continue
            next_x = x + args.pitch
            y = y0 + args.pitch / 2
            while y < y1:
                points.append(f'["{args.layer}", {x:.3f}, {y:.3f}]')
                y += args.pitch
        print(f"sources.{net} = [")
        for point in points:
            print(f"  {point},")
        print("]")


if __name__ == "__main__":
    main()
