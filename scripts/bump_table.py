#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from findings import fail, failures, finish, say  # noqa: E402
from layout_picture import Picture, read_plan  # noqa: E402

NETS = ("VDD", "VSS")
NET_COLOUR = {"VDD": "#c8281e", "VSS": "#1e50c8"}
# the bump table that scripts/floorplan.py writes as comments ahead of the feed points
BUMP_ROW = re.compile(r"^#\s+(B(\d+)_(\d+))\s+(VDD|VSS)\s+([0-9.]+)\s+([0-9.]+)\s*$")
PAD = re.compile(r"([0-9.]+) um pads")


def read_bumps(path):
    text = path.read_text()
    bumps = []
    for line in text.splitlines():
        match = BUMP_ROW.match(line)
        if match:
            bumps.append(dict(name=match.group(1), column=int(match.group(2)), row=int(match.group(3)),
                              net=match.group(4), x=float(match.group(5)), y=float(match.group(6)), points=[]))
    pad = PAD.search(text)
    sources = tomllib.loads(text).get("power", {}).get("sources", {})
    if not bumps:
        fail(f"{path} has no bump rows")
    if not pad:
        fail(f"{path} does not give the pad size")
    for net in NETS:
        if not sources.get(net):
            fail(f"{path} has no power.sources.{net}")
    return bumps, float(pad.group(1)) if pad else 0.0, sources


def assign(bumps, pad, sources):
    """each feed point onto the pad of its net that it lies under"""
    for net in NETS:
        for layer, x, y in sources.get(net, []):
            under = [bump for bump in bumps if bump["net"] == net and abs(bump["x"] - x) <= pad / 2
                     and abs(bump["y"] - y) <= pad / 2]
            if len(under) != 1:
                fail(f"{net} feed point {layer} ({x}, {y}) lies under {len(under)} pads of {net}")
                continue
            under[0]["points"].append((layer, x, y))
    for bump in bumps:
        if not bump["points"]:
            fail(f"bump {bump['name']} has no feed point")


def read_segments(path, layers):
    """the segments of sign-off's NET.current.csv with an end on one of the layers, and those ends"""
    segments = []
    nodes = {}
    with path.open() as stream:
        header = stream.readline().strip().split(",")
        if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                          "Node1 Y location", "Current"]:
            fail(f"{path} does not have the columns of a segment current file")
            return segments, nodes
        for line in stream:
            fields = line.split(",")
            if len(fields) < 7 or (fields[0] not in layers and fields[3] not in layers):
                continue
            first = (fields[0], float(fields[1]), float(fields[2]))
            second = (fields[3], float(fields[4]), float(fields[5]))
            segments.append((first, second, abs(float(fields[6]))))
            for node in (first, second):
                if node[0] in layers:
                    nodes.setdefault(node[0], set()).add(node[1:])
    if not segments:
        fail(f"{path} has no segment on {', '.join(sorted(layers))}")
    return segments, nodes


def source_nodes(layer, x, y, half, pad, nodes):
    # sign-off holds a square of the strap's width at the point, or stretches it to the nearest node
    inside = {(layer, *node) for node in nodes.get(layer, ()) if abs(node[0] - x) <= half and abs(node[1] - y) <= half}
    if inside:
        return inside
    near = [(math.dist(node, (x, y)), node) for node in nodes.get(layer, ()) if math.dist(node, (x, y)) <= pad / 2]
    return {(layer, *min(near)[1])} if near else set()


def currents(bumps, net, path, half, pad):
    layers = {layer for bump in bumps if bump["net"] == net for layer, _, _ in bump["points"]}
    segments, nodes = read_segments(path, layers)
    owner = {}
    for bump in bumps:
        if bump["net"] != net:
            continue
        bump["current"] = 0.0
        for point in bump["points"]:
            held = source_nodes(*point, half, pad, nodes)
            if not held:
                fail(f"{net} feed point {point} of {bump['name']} has no node of {path.name} under it")
            for node in held:
                owner[node] = bump
    # every segment leaving a held node carries current away from it, so the pad's current is their sum
    for first, second, current in segments:
        ends = [owner.get(first), owner.get(second)]
        if ends[0] is not ends[1]:
            for bump in ends:
                if bump is not None:
                    bump["current"] += current


def write_rst(path, bumps, toml, run, totals):
    lines = [f".. written by scripts/bump_table.py from {toml} and the segment currents of sign-off run {run}", "",
             ".. table:: Bumps, with the current each carries at peak power", "",
             ]
    header = ("bump", "net", "x (um)", "y (um)", "feed points", "current (mA)")
    rows = [(bump["name"], bump["net"], f"{bump['x']:.1f}", f"{bump['y']:.1f}", str(len(bump["points"])),
             f"{bump.get('current', 0.0) * 1000:.2f}") for bump in sorted(bumps, key=lambda b: (b["column"], b["row"]))]
    rows += [(f"all {net}", net, "", "", "", f"{totals[net] * 1000:.2f}") for net in NETS]
    widths = [max(len(row[index]) for row in (header, *rows)) for index in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append("   " + " ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + " ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip())
    lines.append(rule)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def draw(path, bumps, pad, plans, totals):
    plan = read_plan(plans / "tex_l1" / "plan" / "plan.tcl")
    bank = read_plan(plans / "tex_l1_bank" / "plan" / "plan.tcl")["die"]
    picture = Picture(plan["die"], 680, caption_lines=2)
    picture.box(plan["die"], stroke="black", width=2)
    if "spine" in plan:
        picture.box((plan["die"][0], plan["spine"][0], plan["die"][2], plan["spine"][1]), stroke="gray60", fill="gray88")
    for partition in plan["partitions"]:
        x, y = float(partition["x"]), float(partition["y"])
        picture.box((x, y, x + bank[2], y + bank[3]), stroke="gray40", fill="gray80")
        picture.text(x + 3, y + bank[3] / 2 + 6, f"u_bank{partition['bank']}", colour="gray30", size=9)
    peak = max((bump.get("current", 0.0) for bump in bumps), default=0.0)
    for bump in bumps:
        half = pad / 2
        picture.box((bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half),
                    stroke="black", fill=NET_COLOUR[bump["net"]], width=2 if bump.get("current") == peak else 1)
        picture.text(bump["x"] - half, bump["y"] + half + 11, bump["name"], size=8)
        picture.text(bump["x"] - half, bump["y"] - half - 1, f"{bump.get('current', 0.0) * 1000:.2f}", size=8)
    picture.caption_line(0, f"{len(bumps)} bumps (VDD red, VSS blue, {pad:g} um pads) with their current at peak in mA, "
                            f"{totals['VDD'] * 1000:.1f} mA on VDD in all")
    picture.caption_line(1, "from the bump plan and sign-off's segment currents, drawn by scripts/bump_table.py")
    picture.save(path)


def main():
    parser = argparse.ArgumentParser(description="bump names, positions and currents at peak power")
    parser.add_argument("bumps", type=pathlib.Path, help="bump plan (signoff/tex_l1.bumps.toml)")
    parser.add_argument("--run", type=pathlib.Path, required=True, help="sign-off run folder of tex_l1")
    parser.add_argument("--plans", type=pathlib.Path, default=pathlib.Path("build"),
                        help="folder holding LEVEL/plan/plan.tcl")
    parser.add_argument("--rst", type=pathlib.Path, required=True)
    parser.add_argument("--picture", type=pathlib.Path)
    arguments = parser.parse_args()

    bumps, pad, sources = read_bumps(arguments.bumps)
    assign(bumps, pad, sources)
    if failures:
        finish("bump_table", None)
    plan = read_plan(arguments.plans / "tex_l1" / "plan" / "plan.tcl")
    if "strap_width" not in plan:
        fail(f"{arguments.plans / 'tex_l1' / 'plan' / 'plan.tcl'} gives no strap width")
        finish("bump_table", None)
    half = plan["strap_width"][0] / 2
    totals = {}
    for net in NETS:
        path = arguments.run / "ir" / f"{net}.current.csv"
        if not path.is_file():
            fail(f"no segment currents at {path}")
            continue
        currents(bumps, net, path, half, pad)
        totals[net] = sum(bump.get("current", 0.0) for bump in bumps if bump["net"] == net)

    # the run must have been fed at this plan's points, which its report counts
    report = arguments.run / "report.json"
    result = json.loads(report.read_text()) if report.is_file() else {}
    if not result:
        fail(f"no report at {report}")
    notes = " ".join(result.get("checks", {}).get("ir", {}).get("notes", []))
    for net in NETS:
        counted = re.search(rf"{net} at the (\d+) points of power.sources", notes)
        if result and (not counted or int(counted.group(1)) != len(sources.get(net, []))):
            fail(f"{report} does not say that {net} was fed at the {len(sources.get(net, []))} points of {arguments.bumps}")
    # both rails carry the same load current, so their bumps' totals must agree
    if len(totals) == len(NETS) and abs(totals["VDD"] - totals["VSS"]) > 0.01 * max(totals.values()):
        fail(f"the VDD bumps carry {totals['VDD'] * 1000:.2f} mA and the VSS bumps {totals['VSS'] * 1000:.2f} mA")

    say(f"bumps of {arguments.bumps} with their current at peak, by scripts/bump_table.py")
    say(f"  {len(bumps)} bumps, " + ", ".join(f"{sum(b['net'] == net for b in bumps)} {net}" for net in NETS))
    if not failures:
        for net in NETS:
            loaded = max((bump for bump in bumps if bump["net"] == net), key=lambda bump: bump.get("current", 0.0))
            say(f"  {net}: {totals[net] * 1000:.2f} mA in all, most on {loaded['name']} ({loaded['x']}, {loaded['y']}) "
                f"with {loaded['current'] * 1000:.2f} mA")
        if result.get("figures", {}).get("power_mw"):
            say(f"  sign-off's power {result['figures']['power_mw']:.1f} mW")
        write_rst(arguments.rst, bumps, arguments.bumps, result.get("name", arguments.run), totals)
        say(f"  table -> {arguments.rst}")
        if arguments.picture:
            draw(arguments.picture, bumps, pad, arguments.plans, totals)
            say(f"  picture -> {arguments.picture}")
    finish("bump_table", None)


if __name__ == "__main__":
    main()
