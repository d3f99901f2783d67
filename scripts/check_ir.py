#!/usr/bin/env python3
import argparse
import json
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from findings import fail, finish, say  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
# the specification's limit per rail holds at 1.25 times peak power, and sign-off's analysis is at peak
FACTOR = 1.25
TOTAL_PCT = 3.0
NETS = ("VDD", "VSS")


def share(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    return limits["limits"]["ir_drop_pct"]


def read_report(level, path):
    # worst drop of each rail in percent of the supply, from the items of sign-off's ir check
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
        return {}
    if report.get("top") != level:
        fail(f"{path} is a report of {report.get('top')}, not of {level}")
        return {}
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        fail(f"{path}: the ir check did not run ({check.get('status') if check else 'absent'})")
        return {}
    if "ir_drop_pct" not in report.get("figures", {}):
        fail(f"{path}: no ir_drop_pct figure")
        return {}
    worst = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        figure = re.match(r"\s*([0-9.]+) %", item.get("text", ""))
        if match and figure:
            worst[match.group(1)] = float(figure.group(1))
    for net in NETS:
        if net not in worst:
            fail(f"{path}: no drop figure for {net}")
    if worst and abs(max(worst.values()) - report["figures"]["ir_drop_pct"]) > 0.001:
        fail(f"{path}: the rails' worst {max(worst.values()):.4f}% is not the figure {report['figures']['ir_drop_pct']:.4f}%")
    return worst


def main():
    parser = argparse.ArgumentParser(description="static drop of each level, from its sign-off report, against its share")
    parser.add_argument("--partition", type=pathlib.Path, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", type=pathlib.Path, help="report.json of the top's sign-off run")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    levels = [(level, path) for level, path in (("tex_l1_bank", arguments.partition), ("tex_l1", arguments.top)) if path]
    if not levels:
        fail("no report given")
    total_limit = TOTAL_PCT / FACTOR
    say(f"static drop at peak power, and at {FACTOR} times peak, written by scripts/check_ir.py")
    say(f"  {'level':<12} {'net':<4} {'peak_%':>7} {'limit_%':>8} {FACTOR:>6}x_%  report")
    found = {}
    for level, path in levels:
        if not path.is_file():
            fail(f"no report at {path}")
            continue
        limit = share(level)
        found[level] = read_report(level, path)
        for net, worst in found[level].items():
            say(f"  {level:<12} {net:<4} {worst:>7.3f} {limit:>8.2f} {worst * FACTOR:>8.3f}  {path}")
            if worst > limit:
                fail(f"{level} {net} drops {worst:.3f}% at peak, over its share of {limit:.2f}%")
    if len(found) == 2:
        for net in NETS:
            if all(net in figures for figures in found.values()):
                total = sum(figures[net] for figures in found.values())
                say(f"  {'both':<12} {net:<4} {total:>7.3f} {total_limit:>8.2f} {total * FACTOR:>8.3f}  "
                    f"worst top drop plus worst partition drop")
                if total > total_limit:
                    fail(f"{net} drops {total * FACTOR:.2f}% over both levels at {FACTOR} times peak, "
                         f"over the specification's {TOTAL_PCT}%")
    finish("check_ir", arguments.report)


if __name__ == "__main__":
    main()
