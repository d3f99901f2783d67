#!/usr/bin/env python3
import argparse
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from findings import fail, finish, say  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
# the specification's limit per rail at 1.25 times peak power, which the levels' shares add up to
FACTOR = 1.25
TOTAL_PCT = 3.0
NETS = ("VDD", "VSS")

def share(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    return limits["limits"]["ir_drop_pct"]


def read_report(path):
    # worst drop in percent of the supply for each net, from the table of top_ir.tcl or bank_ir.tcl
    text = path.read_text()
    if f"at {FACTOR} times peak power" not in text.splitlines()[0]:
        fail(f"{path} is not an analysis at {FACTOR} times peak power")
        return {}
    rows = text.splitlines()
    header = next((line.split() for line in rows if line.startswith("net ")), None)
    column = next((index for index, name in enumerate(header or []) if name.startswith("worst_%")), None)
    if column is None:
        fail(f"{path}: no table with a worst_% column")
        return {}
    worst = {}
    for line in rows:
        fields = line.split()
        if fields and fields[0] in NETS and len(fields) == len(header):
            worst[fields[0]] = float(fields[column])
    for net in NETS:
        if net not in worst:
            fail(f"{path}: no figure for {net}")
    return worst


def main():
    parser = argparse.ArgumentParser(description="static drop of each level against its share of the IR limit")
    parser.add_argument("--partition", type=pathlib.Path, help="ir.txt of flow/scripts/bank_ir.tcl")
    parser.add_argument("--top", type=pathlib.Path, help="ir.txt of flow/scripts/top_ir.tcl")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    levels = [(level, path) for level, path in (("tex_l1_bank", arguments.partition), ("tex_l1", arguments.top)) if path]
    if not levels:
        fail("no report given")
    say(f"static drop at {FACTOR} times peak power, written by scripts/check_ir.py")
    say(f"  {'level':<12} {'net':<4} {'worst_%':>8} {'limit_%':>8}  report")
    found = {}
    for level, path in levels:
        if not path.is_file():
            fail(f"no report at {path}")
            continue
        limit = share(level) * FACTOR
        found[level] = read_report(path)
        for net, worst in found[level].items():
            say(f"  {level:<12} {net:<4} {worst:>8.2f} {limit:>8.2f}  {path}")
            if worst > limit:
                fail(f"{level} {net} drops {worst:.2f}%, over its share of {limit:.2f}%")
    if len(found) == 2:
        for net in NETS:
            if all(net in figures for figures in found.values()):
                total = sum(figures[net] for figures in found.values())
                say(f"  {'both':<12} {net:<4} {total:>8.2f} {TOTAL_PCT:>8.2f}  worst top drop plus worst partition drop")
                if total > TOTAL_PCT:
                    fail(f"{net} drops {total:.2f}% over both levels, over the specification's {TOTAL_PCT}%")
    finish("check_ir", arguments.report)


if __name__ == "__main__":
    main()
