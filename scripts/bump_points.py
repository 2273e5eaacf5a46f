#!/usr/bin/env python3
"""Supply bump points on the top's M9 straps, printed as sign-off's [power] sources.

The bumps of each rail stand on a square pitch. A rail's columns start at its
first strap from the west and follow on the pitch, each on the strap nearest
its x, with a bump at every multiple of the pitch in y that the strap covers.
"""

import argparse
import math
import re
import sys


def straps(def_path, layer):
    """{net: [(x, y_low, y_high)]} in microns, of the vertical stripes on a layer."""
    found = {}
    units = 1000.0
    net = None
    in_special = False
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("SPECIALNETS"):
            in_special = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif in_special:
            start = re.match(r"^\s*- (\S+)", line)
            if start:
                net = start.group(1)
            shape = re.search(r"\b" + layer + r" (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if shape and net:
                x0, y0, x1, y1 = (int(v) / units for v in shape.groups()[1:])
                if x0 == x1:
                    found.setdefault(net, []).append((x0, min(y0, y1), max(y0, y1)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    found = straps(args.def_path, args.layer)
    for net in args.nets:
        stripes = sorted(set(found.get(net, [])))
        if not stripes:
            print(f"bump points: no {args.layer} straps of {net} in {args.def_path}", file=sys.stderr)
            return 1
        chosen = {}
        first = stripes[0][0]
        for x, low, high in stripes:
            column = round((x - first) / args.pitch)
            target = first + column * args.pitch
            if column not in chosen or abs(x - target) < abs(chosen[column][0] - target):
                chosen[column] = (x, low, high)
        points = []
        for x, low, high in sorted(chosen.values()):
            row = max(1, math.ceil(low / args.pitch))
            while row * args.pitch <= high:
                points.append(f'["{args.layer}", {x:.3f}, {row * args.pitch:.3f}]')
                row += 1
        print(f"sources.{net} = [")
        for index in range(0, len(points), 4):
            print("  " + ", ".join(points[index:index + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
