#!/usr/bin/env python3
"""Detours of a global route: nets whose routed length exceeds their pins' half perimeter by more than a bound.

Reads the per-net lengths that flow/scripts/route_detours.tcl wrote (the router's own report) and the half
perimeters beside them. Every line must parse, and every routed net must have a half perimeter; anything else
is an error, never a count of zero. The count is a measurement for judging a change at global routing, not a
sign-off check.
"""
import argparse
import collections
import pathlib
import sys

EXTRA_UM = 150.0
RATIO = 2.5


def fail(text):
    print(f"route_detours: {text}", file=sys.stderr)
    sys.exit(1)


def read_lengths(path):
    lengths = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["tool", "net", "total_wl"]:
        fail(f"{path}: no header 'tool net total_wl'")
    for number, line in enumerate(lines[1:], 2):
        parts = line.split()
        if len(parts) < 3 or parts[0] != "grt:":
            fail(f"{path}:{number}: unparsed line {line!r}")
        try:
            lengths[parts[1]] = float(parts[2])
        except ValueError:
            fail(f"{path}:{number}: no length in {line!r}")
    if not lengths:
        fail(f"{path}: no routed net")
    return lengths


def read_perimeters(path):
    perimeters = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split()
        if len(parts) != 6:
            fail(f"{path}:{number}: unparsed line {line!r}")
        try:
            perimeters[parts[0]] = tuple(float(value) for value in parts[1:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
    if not perimeters:
        fail(f"{path}: no net")
    return perimeters


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("lengths", type=pathlib.Path, help="report_wire_length file; its .hpwl beside it")
    parser.add_argument("--report", type=pathlib.Path)
    args = parser.parse_args()
    for path in (args.lengths, pathlib.Path(f"{args.lengths}.hpwl")):
        if not path.is_file():
            fail(f"no file {path}")
    lengths = read_lengths(args.lengths)
    perimeters = read_perimeters(pathlib.Path(f"{args.lengths}.hpwl"))
    missing = [name for name in lengths if name not in perimeters and lengths[name] > 0]
    # nets with a single pin have no half perimeter and no wire
    if missing:
        fail(f"{len(missing)} routed nets without a half perimeter, first {missing[0]}")
    detours = []
    for name, length in lengths.items():
        if name not in perimeters:
            continue
        half, x0, y0, x1, y1 = perimeters[name]
        if length - half > EXTRA_UM and length > RATIO * half:
            detours.append((length - half, name, half, length, x0, x1, y0, y1))
    detours.sort(reverse=True)
    areas = collections.Counter((int(d[4] // 40) * 40, int(d[6] // 40) * 40) for d in detours)
    text = [f"{len(detours)} of {len(lengths)} routed nets over {EXTRA_UM:.0f} um and {RATIO} times their half"
            f" perimeter; {sum(lengths.values()):.0f} um routed in all",
            "by 40 um square of their pins' lower left corner: "
            + ", ".join(f"x {x} y {y}: {count}" for (x, y), count in areas.most_common(8))]
    for extra, name, half, length, x0, x1, y0, y1 in detours[:12]:
        text.append(f"  {name}: half perimeter {half:.1f} um, routed {length:.1f} um, pins in x {x0:.1f} to {x1:.1f},"
                    f" y {y0:.1f} to {y1:.1f}")
    print("\n".join(text))
    if args.report:
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(text) + "\n")


if __name__ == "__main__":
    main()
