#!/usr/bin/env python3
"""Write the bump plan's feed points as voltage source files for analyze_power_grid."""

import argparse
import sys
import tomllib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("bumps", type=Path, help="bump plan (TOML with a [power] sources table)")
    parser.add_argument("out", type=Path, help="folder for NET.vsrc")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts")
    parser.add_argument("--layer", default="M9", help="layer of the feed points")
    args = parser.parse_args()

    plan = tomllib.loads(args.bumps.read_text())
    sources = plan.get("power", {}).get("sources", {})
    voltages = {"VDD": args.supply, "VSS": 0.0}
    args.out.mkdir(parents=True, exist_ok=True)
    for net, voltage in voltages.items():
        points = sources.get(net)
        if not points:
            sys.exit(f"{args.bumps}: no feed points for {net}")
        wrong = [point for point in points if point[0] != args.layer]
        if wrong:
            sys.exit(f"{args.bumps}: {net} feed points off {args.layer}: {wrong[:3]}")

        # each point stands for a square as wide as the spacing of the points on one strap,
        # so that the squares of one bump together span its pad
        spacing = min(abs(b[2] - a[2]) for a in points for b in points if a[1] == b[1] and a[2] != b[2])
        lines = [f"{x},{y},{spacing},{voltage}" for _, x, y in points]
        (args.out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
        print(f"{net}: {len(points)} feed points on {args.layer}, {spacing} um squares, {voltage} V")


if __name__ == "__main__":
    main()
