#!/usr/bin/env python3
import argparse
import csv
import datetime
import json
import pathlib
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from findings import fail, finish, say  # noqa: E402
from floorplan import MACRO_SIZE  # noqa: E402
from layout_picture import Picture, read_plan  # noqa: E402

# sign-off's analysis is at peak power and the grid is linear, so every drop scales with the load
FACTOR = 1.25
TOTAL_PCT = 3.0
NETS = ("VDD", "VSS")
LEVELS = ("tex_l1_bank", "tex_l1")
# blue for no drop through to red for the map's worst
RAMP = ((0.0, (40, 40, 150)), (0.25, (40, 120, 220)), (0.5, (60, 200, 180)), (0.75, (240, 220, 60)),
        (1.0, (220, 40, 30)))
WIDTH_PX = 680
ROOT = pathlib.Path(__file__).resolve().parent.parent


def share(level):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    return limits["limits"]["ir_drop_pct"] * FACTOR


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, start), (high, end) in zip(RAMP, RAMP[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(start, end))
    return RAMP[-1][1]


def read_run(level, run):
    """supply, run label and worst figures of a sign-off run, from its report.json"""
    path = run / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
        return None
    if report.get("top") != level:
        fail(f"{path} is a report of {report.get('top')}, not of {level}")
        return None
    figures = report.get("figures", {})
    if not figures.get("ir_drop_pct") or "ir_drop_mv" not in figures:
        fail(f"{path} has no ir_drop_pct and ir_drop_mv figures")
        return None
    written = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    # the report states no supply, so it follows from the worst drop in millivolts and in percent
    return dict(supply=figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10.0, worst_mv=figures["ir_drop_mv"],
                label=f"{report.get('name')}, {report.get('verdict')}, {written:%Y-%m-%d %H:%M} UTC", path=path)


def read_voltages(path, net, supply):
    """(x, y, drop in volts at peak, instance) of every pin in sign-off's NET.voltage.csv"""
    points = []
    try:
        with path.open(newline="") as stream:
            rows = csv.DictReader(stream)
            missing = {"Instance", "X location", "Y location", "Voltage"} - set(rows.fieldnames or [])
            if missing:
                fail(f"{path} has no column {', '.join(sorted(missing))}")
                return []
            for row in rows:
                volts = float(row["Voltage"])
                drop = supply - volts if net == "VDD" else volts
                points.append((float(row["X location"]), float(row["Y location"]), drop,
                               row["Instance"].replace("\\", "")))
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
        return []
    if not points:
        fail(f"{path} has no rows")
    elif min(point[2] for point in points) < -1e-4:
        fail(f"{path} has pins beyond the {supply:.3f} V supply that report.json gives")
    return points


def read_cells(run):
    for path in (run / "power" / "instances.tsv", run / "instances.tsv"):
        if path.is_file():
            with path.open(newline="") as stream:
                return {row["instance"]: row["cell"] for row in csv.DictReader(stream, delimiter="\t")}
    return {}


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def floorplan(level, plans):
    """named boxes of the level's partitions and macros, and its spine, from the flow's plan.tcl"""
    plan = read_plan(plans / level / "plan" / "plan.tcl")
    boxes = []
    if plan["partitions"]:
        bank = read_plan(plans / "tex_l1_bank" / "plan" / "plan.tcl")["die"]
        for partition in plan["partitions"]:
            x, y = float(partition["x"]), float(partition["y"])
            boxes.append((f"partition u_bank{partition['bank']}", (x, y, x + bank[2], y + bank[3])))
    for macro in plan["macros"]:
        width, height = MACRO_SIZE[macro["master"]]
        x, y = float(macro["x"]), float(macro["y"])
        kind = "register file" if macro["master"].startswith("fakeregfile") else "SRAM"
        boxes.append((f"{kind} {macro['master']}", (x, y, x + width, y + height)))
    return plan, boxes


def place(level, plan, boxes, x, y, instance, cells):
    cell = cells.get(instance, "")
    if cell.startswith("fakeregfile"):
        what = f"register file {instance} ({cell})"
    elif cell.startswith("fakeram"):
        what = f"SRAM {instance} ({cell})"
    elif cell == "tex_l1_bank":
        what = f"partition {instance}"
    else:
        what = f"{cell} {instance}" if cell else instance
    partitions = [name for name, box in boxes if name.startswith("partition") and inside(x, y, box)]
    macros = [name for name, box in boxes if not name.startswith("partition") and inside(x, y, box)]
    if level == "tex_l1_bank":
        if cell.startswith("fake"):
            return what
        return f"{what}, {'over the ' + macros[0] if macros else 'among the standard cells'}"
    if partitions:
        return f"{what}, over the {partitions[0]}" if not what.startswith("partition") else what
    edge = max((box[2] for name, box in boxes if name.startswith("partition")), default=plan["die"][2])
    if x > edge:
        return f"{what}, east column"
    if "spine" in plan and plan["spine"][0] <= y <= plan["spine"][1]:
        return f"{what}, spine"
    return f"{what}, channel"


def draw(level, net, points, supply, plan, boxes, macros, worst, description, path):
    left, bottom, right, top = plan["die"]
    # bins sized so that most hold a few pins
    bin_um = max(0.5, round(((right - left) * (top - bottom) / len(points) * 4) ** 0.5 * 2) / 2)
    columns = int((right - left) / bin_um) + 1
    rows = int((top - bottom) / bin_um) + 1
    grid = {}
    for x, y, drop, _ in points:
        key = (int((x - left) / bin_um), int((y - bottom) / bin_um))
        grid[key] = max(grid.get(key, 0.0), drop)
    # empty bins between cells take their neighbours' worst, twice over
    for _ in range(2):
        grown = dict(grid)
        for column, row in grid:
            for step in ((1, 0), (-1, 0), (0, 1), (0, -1)):
                near = (column + step[0], row + step[1])
                if near not in grid and 0 <= near[0] < columns and 0 <= near[1] < rows:
                    grown[near] = max(grown.get(near, 0.0), grid[(column, row)])
        grid = grown

    picture = Picture(plan["die"], WIDTH_PX, caption_lines=3)
    scale = worst[2] or 1.0
    for (column, row), drop in grid.items():
        x0, y1 = picture.point(left + column * bin_um, bottom + row * bin_um)
        x1, y0 = picture.point(left + (column + 1) * bin_um, bottom + (row + 1) * bin_um)
        shade = colour(drop / scale)
        for pixel_row in range(int(y0), int(y1) + 1):
            for pixel_column in range(int(x0), int(x1) + 1):
                picture.fill(pixel_column, pixel_row, shade)
    # sign-off gives a macro or partition one pin, so its whole outline takes the drop there
    for name, box in boxes:
        inner = [drop for x, y, drop, instance in points if inside(x, y, box) and instance in macros]
        if inner:
            picture.fill_box(box, colour(max(inner) / scale))
        if name.startswith("partition") and inner:
            picture.text(box[0] + 3, box[3] - 4, f"{name.split()[-1]} {max(inner) * FACTOR * 1000:.2f} mV", size=10)
        picture.box(box, stroke="black" if name.startswith("partition") else "gray30")
    if level == "tex_l1" and "spine" in plan:
        picture.box((left, plan["spine"][0], right, plan["spine"][1]), stroke="white")
    picture.circle(worst[0], worst[1], 9, stroke="black", width=3)
    picture.circle(worst[0], worst[1], 9, stroke="white", width=1)

    mv = worst[2] * FACTOR * 1000
    picture.caption_line(0, f"{level} {net} static drop at {FACTOR} x peak power, 0 (blue) to {mv:.2f} mV (red), "
                            f"{mv / supply / 10:.3f}% of {supply:.2f} V")
    picture.caption_line(1, f"worst ({worst[0]:.1f}, {worst[1]:.1f}) um: {description}")
    picture.caption_line(2, f"from sign-off's {net}.voltage.csv, each macro shaded by the drop at its pin, drawn by scripts/ir_maps.py")
    picture.save(path)


def main():
    parser = argparse.ArgumentParser(description="IR maps at 1.25 times peak power from sign-off's node voltages")
    parser.add_argument("--partition", type=pathlib.Path, help="sign-off run folder of tex_l1_bank")
    parser.add_argument("--top", type=pathlib.Path, help="sign-off run folder of tex_l1")
    parser.add_argument("--plans", type=pathlib.Path, default=pathlib.Path("build"),
                        help="folder holding LEVEL/plan/plan.tcl")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for LEVEL_NET_ir.png")
    parser.add_argument("--table", type=pathlib.Path, help="reStructuredText table of the figures")
    arguments = parser.parse_args()

    runs = [(level, run) for level, run in zip(LEVELS, (arguments.partition, arguments.top)) if run]
    if not runs:
        fail("no run given")
    say(f"static drop at {FACTOR} times peak power from sign-off's node voltages, by scripts/ir_maps.py")
    results = {}
    for level, run in runs:
        figures = read_run(level, run)
        if not figures:
            continue
        plan, boxes = floorplan(level, arguments.plans)
        cells = read_cells(run)
        results[level] = dict(run=figures["label"], nets={})
        worst_mv = 0.0
        for net in NETS:
            points = read_voltages(run / "ir" / f"{net}.voltage.csv", net, figures["supply"])
            if not points:
                continue
            worst = max(points, key=lambda point: point[2])
            macros = {instance for *_, instance in points
                      if cells.get(instance, "").startswith(("fake", "tex_l1_bank")) or instance.startswith("u_bank")}
            worst_mv = max(worst_mv, worst[2] * 1000)
            description = place(level, plan, boxes, worst[0], worst[1], worst[3], cells)
            picture = arguments.out / f"{level}_{net}_ir.png"
            draw(level, net, points, figures["supply"], plan, boxes, macros, worst, description, picture)
            pct = worst[2] * FACTOR / figures["supply"] * 100
            results[level]["nets"][net] = dict(pct=pct, mv=worst[2] * FACTOR * 1000, where=description,
                                               at=(worst[0], worst[1]), picture=picture)
            say(f"  {level:<12} {net}  {worst[2] * FACTOR * 1000:7.3f} mV  {pct:6.3f}%  at ({worst[0]:.1f}, "
                f"{worst[1]:.1f}) {description}  -> {picture}")
        # the maps must show the drop that the report judged
        if abs(worst_mv - figures["worst_mv"]) > 0.01:
            fail(f"{level}: worst drop {worst_mv:.3f} mV in the CSV files, {figures['worst_mv']:.3f} mV in "
                 f"{figures['path']}, so they come from different runs")
        say(f"  {level:<12} run: {figures['label']}")

    if arguments.table and results:
        write_table(arguments.table, results)
        say(f"  table -> {arguments.table}")
    for net in NETS:
        if len(results) == 2 and all(net in result["nets"] for result in results.values()):
            total = sum(result["nets"][net]["pct"] for result in results.values())
            say(f"  both levels  {net}  {total:.3f}% against {TOTAL_PCT}%")
    finish("ir_maps", None)


def write_table(path, results):
    lines = [".. written by scripts/ir_maps.py from sign-off's NET.voltage.csv and report.json", "",
             f"Worst static drop at {FACTOR} times peak power, in percent of the supply, against each level's share "
             f"and the limit per rail:", ""]
    header = ("level", "VDD", "VSS", "share", "worst place", "sign-off run")
    rows = []
    for level, result in results.items():
        nets = result["nets"]
        worst_net = max(nets, key=lambda net: nets[net]["pct"]) if nets else None
        where = (f"{worst_net} at ({nets[worst_net]['at'][0]:.1f}, {nets[worst_net]['at'][1]:.1f}) um, "
                 f"{nets[worst_net]['where']}") if worst_net else ""
        rows.append((level, *(f"{nets[net]['pct']:.3f}" if net in nets else "" for net in NETS), f"{share(level):.2f}",
                     where, result["run"]))
    if len(results) == 2:
        sums = [sum(result["nets"][net]["pct"] for result in results.values())
                if all(net in result["nets"] for result in results.values()) else None for net in NETS]
        rows.append(("both levels", *(f"{total:.3f}" if total is not None else "" for total in sums),
                     f"{TOTAL_PCT:.2f}", "", ""))
    widths = [max(len(str(row[index])) for row in (header, *rows)) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines.append(rule)
    lines.append(" ".join(title.ljust(width) for title, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append(" ".join(str(field).ljust(width) for field, width in zip(row, widths)).rstrip())
    lines.append(rule)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
