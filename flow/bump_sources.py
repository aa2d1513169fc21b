#!/usr/bin/env python3
# a bump lands on its M9 straps over a pad, so it feeds each strap under the
# pad at several points along it rather than at one point
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("bumps", help="bump list written by the top's floorplan (net,x_um,y_um,straps_um)")
    parser.add_argument("--pad", type=float, default=20.0, help="pad length along the strap in um")
    parser.add_argument("--points", type=int, default=5, help="feed points per pad")
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    sources = {}
    with open(args.bumps, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit("bump_sources: no bumps in " + args.bumps)
    for row in rows:
        try:
            net, x, y = row["net"], float(row["x_um"]), float(row["y_um"])
            straps = [float(value) for value in row["straps_um"].split()]
        except (KeyError, TypeError, ValueError, AttributeError):
            sys.exit(f"bump_sources: cannot read {row}")
        # the M9 straps run north to south, so the points lie along y
        step = args.pad / (args.points - 1)
        if not straps:
            sys.exit(f"bump_sources: the bump {net} at {x} {y} covers no strap")
        for strap in straps:
            for index in range(args.points):
                offset = -args.pad / 2 + index * step
                sources.setdefault(net, []).append((args.layer, strap, y + offset))

    for net in sorted(sources):
        points = [f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in sources[net]]
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")


if __name__ == "__main__":
    main()
