#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from findings import fail, finish, say  # noqa: E402

PARTITIONS = 8
# OpenSTA gives an unreached pin an infinite arrival
UNREACHED = 1e20

# top targets at every corner, the hold buffers a tenth of the 5,657 of run R1
PIN_SPREAD = 20.0
BOUNDARY_SKEW = 60.0
R1_HOLD_BUFFERS = 5657
HOLD_BUFFERS = 566

def read_table(path):
    header, pins = {}, []
    for line in path.read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split("\t")
        if fields[0] == "pin":
            continue
        if len(fields) == 2:
            header[fields[0]] = fields[1]
        elif len(fields) in (4, 5):
            partitions = tuple(fields[4].split(",")) if len(fields) == 5 and fields[4] != "-" else ()
            pins.append((fields[0], fields[1], float(fields[2]), float(fields[3]), partitions))
        else:
            fail(f"{path}: unreadable line '{line}'")
    return header, pins


def check_table(path, header, pins, design):
    if header.get("design") != design:
        fail(f"{path} is of {header.get('design')}, not {design}")
    if int(header.get("tree_cells", 0)) == 0:
        fail(f"{path}: no clock tree between clk and its sinks in {header.get('database')}")
    unreached = [name for name, _, early, late, _ in pins if abs(early) > UNREACHED or abs(late) > UNREACHED]
    if unreached:
        fail(f"{path}: clk does not reach {len(unreached)} clock pins, first {unreached[0]}")
    if not any(kind in ("register", "boundary") for _, kind, *_ in pins):
        fail(f"{path}: no register clock pins")
    return [pin for pin in pins if pin[0] not in unreached]


def figures(pins):
    # late arrivals give the insertion and its spread, the earliest early arrival the spread with on-chip variation
    late = [pin[3] for pin in pins]
    early = [pin[2] for pin in pins]
    return dict(count=len(pins), low=min(late), high=max(late), early=min(early))


def row(label, values):
    say(f"  {label:<28} {values['count']:>6} {values['low']:>9.1f} {values['high']:>9.1f} "
        f"{values['high'] - values['low']:>8.1f} {values['high'] - values['early']:>9.1f}")


def heading(header):
    say(f"database    {header.get('database')}")
    say(f"corner      {header.get('corner')}, clocks propagated, parasitics from {header.get('parasitics')}")
    say(f"tree        {header.get('tree_cells')} buffers and inverters, {header.get('clock_gates')} clock gates, "
        f"{header.get('tree_depth')} levels from the clk port")


def columns():
    say()
    say(f"  {'sinks':<28} {'pins':>6} {'min_ps':>9} {'max_ps':>9} {'skew_ps':>8} {'with_ocv':>9}")


def liberty_insertion(path):
    text = path.read_text()
    found = re.search(r'pin\s*\(\s*"?clk"?\s*\)\s*\{(.*?)\n\s*pin\s*\(', text, re.S)
    if not found:
        fail(f"{path}: no clk pin")
        return None
    values = {}
    for kind in ("min", "max"):
        arc = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;.*?cell_rise\s*\(\s*\w+\s*\)\s*\{{\s*"
                        rf"values\s*\(\s*\"\s*([-0-9.eE]+)", found[1], re.S)
        if not arc:
            fail(f"{path}: no {kind}_clock_tree_path on clk")
            return None
        values[kind] = float(arc[1])
    return dict(count=0, low=values["min"], high=values["max"], early=values["min"])


def partition(arguments):
    header, pins = read_table(arguments.table)
    say("clock insertion of tex_l1_bank from the clk port, written by scripts/clock_insertion.py")
    heading(header)
    pins = check_table(arguments.table, header, pins, "tex_l1_bank")
    columns()
    for label, kinds in (("registers", {"register"}), ("SRAMs", {"memory"}), ("registers and SRAMs", {"register", "memory"})):
        chosen = [pin for pin in pins if pin[1] in kinds]
        if chosen:
            row(label, figures(chosen))
    say()
    say("The skew column is the spread of late arrivals. The last column adds on-chip variation:")
    say("the latest late arrival less the earliest early one.")


def top(arguments):
    header, pins = read_table(arguments.table)
    say("clock insertion of tex_l1 from the clk port into both levels, written by scripts/clock_insertion.py")
    heading(header)
    pins = check_table(arguments.table, header, pins, "tex_l1")

    inside, source = None, None
    if arguments.partition:
        partition_header, partition_pins = read_table(arguments.partition)
        partition_pins = check_table(arguments.partition, partition_header, partition_pins, "tex_l1_bank")
        if partition_header.get("corner") != header.get("corner"):
            fail(f"{arguments.partition} is at the {partition_header.get('corner')} corner, the top at {header.get('corner')}")
        sinks = [pin for pin in partition_pins if pin[1] in ("register", "memory")]
        if sinks:
            inside = figures(sinks)
            source = f"measured on {partition_header.get('database')}"
    lib_inside = liberty_insertion(arguments.lib) if arguments.lib else None
    if inside is None and lib_inside is not None:
        inside, source = lib_inside, f"min and max clock tree paths of {arguments.lib}"
    if inside is None:
        fail("no insertion figures for the partition")
        return

    own = [pin for pin in pins if pin[1] in ("register", "boundary")]
    files = [pin for pin in pins if pin[1] == "memory"]
    entries = sorted(pin for pin in pins if pin[1] == "partition")
    if len(entries) != PARTITIONS:
        fail(f"{len(entries)} partition clk pins, not {PARTITIONS}")
    columns()

    # a partition's sinks lie its own insertion behind the arrival at its clk pin
    reached = []
    for name, _, early, late, _ in entries:
        reached.append(dict(name=name, count=inside["count"], low=late + inside["low"], high=late + inside["high"],
                            early=early + inside["early"]))
    groups = [(label, figures(chosen)) for label, chosen in
              (("top registers", own), ("register files", files), ("partition clk pins", entries)) if chosen]
    for label, values in groups:
        row(label, values)
    for entry in reached:
        row(f"{entry['name'].split('/')[0]} registers, SRAMs", entry)
    together = [values for label, values in groups if label != "partition clk pins"] + reached
    combined = dict(count=sum(values["count"] for values in together), low=min(values["low"] for values in together),
                    high=max(values["high"] for values in together), early=min(values["early"] for values in together))
    row("both levels", combined)
    say()
    say(f"Partition insertion {inside['low']:.1f} to {inside['high']:.1f} ps, {source}.")
    if lib_inside is not None and inside is not lib_inside:
        say(f"The view {arguments.lib} models it as {lib_inside['low']:.1f} to {lib_inside['high']:.1f} ps.")
    say("A partition's rows add its insertion to the arrival at its clk pin. The skew column is the spread of")
    say("late arrivals, and the last column adds on-chip variation (latest late less earliest early).")
    say(f"Cross-level skew {combined['high'] - combined['low']:.1f} ps, {combined['high'] - combined['early']:.1f} ps with on-chip variation.")
    targets(header, pins, entries, lib_inside)


def targets(header, pins, entries, view):
    say()
    say(f"  {'target':<34} {'value':>9} {'limit':>9}")
    missed = []

    late = {name.split("/")[0]: pin_late for name, _, _, pin_late, _ in entries}
    if late:
        spread = max(late.values()) - min(late.values())
        say(f"  {'partition clk pin spread (ps)':<34} {spread:>9.1f} {PIN_SPREAD:>9.1f}")
        if spread > PIN_SPREAD:
            missed.append(f"partition clk pins: {spread:.1f} ps apart, over {PIN_SPREAD:.0f} ps")

    # each boundary register against the partitions that it exchanges data with, the worst one kept
    boundary = [pin for pin in pins if pin[1] == "boundary"]
    middle = (view["low"] + view["high"]) / 2 if view else None
    worst, where = 0.0, None
    for name, _, _, register_late, partitions in boundary if view else ():
        for partition in partitions:
            if partition not in late:
                missed.append(f"boundary skew: {name} exchanges data with {partition}, which has no clk pin in the table")
                continue
            difference = register_late - (late[partition] + middle)
            if where is None or abs(difference) > abs(worst):
                worst, where = difference, (name, partition)
    if view is None:
        missed.append("boundary skew: no Liberty view of the partition for its insertion")
    elif where is None:
        missed.append(f"boundary skew: no top register on a boundary path in {header.get('database')}")
    else:
        arrivals = [pin[3] for pin in boundary]
        say(f"  {'boundary skew (ps)':<34} {abs(worst):>9.1f} {BOUNDARY_SKEW:>9.1f}")
        say(f"  {'boundary register spread (ps)':<34} {max(arrivals) - min(arrivals):>9.1f} {'-':>9}")
        if abs(worst) > BOUNDARY_SKEW:
            missed.append(f"boundary skew: {worst:+.1f} ps from {where[0]} to the registers of {where[1]}, "
                          f"over {BOUNDARY_SKEW:.0f} ps")

    if "hold_buffers" in header:
        hold = int(header["hold_buffers"])
        say(f"  {'top hold buffers':<34} {hold:>9} {HOLD_BUFFERS:>9}")
        if hold > HOLD_BUFFERS:
            missed.append(f"hold buffers: {hold} in {header.get('database')}, over {HOLD_BUFFERS}")
    else:
        missed.append(f"hold buffers: no count in the table of {header.get('database')}")

    say()
    if where is not None:
        say(f"Worst boundary skew {worst:+.1f} ps, {where[0]} against the registers of {where[1]}, "
            f"of {len(boundary)} boundary registers.")
    say("Partition clk pins are compared by late arrival. A boundary register is a top register that a partition")
    say("output reaches, or that reaches a partition input, scan, test and clock pins aside. Its skew is its own")
    say("late arrival less that of the partition registers that it exchanges data with, modelled as the late")
    say("arrival at the partition's clk pin plus the middle of the view's min and max clock tree paths")
    if middle is not None:
        say(f"({middle:.1f} ps). With several partitions the largest difference counts, and the figure is the largest")
    else:
        say("(no view given). With several partitions the largest difference counts, and the figure is the largest")
    say("absolute skew over the boundary registers. Their spread, the latest late arrival less the earliest, is")
    say(f"for the record. Hold buffers are the top cells that hold repair named hold<n>, {R1_HOLD_BUFFERS:,} in run R1.")
    for what in missed:
        fail(what)


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew from the tables of flow/scripts/measure_clock.tcl")
    parser.add_argument("level", choices=["tex_l1_bank", "tex_l1"])
    parser.add_argument("table", type=pathlib.Path)
    parser.add_argument("--partition", type=pathlib.Path, help="the partition's table at the same corner (tex_l1)")
    parser.add_argument("--lib", type=pathlib.Path, help="the partition's Liberty view at the same corner (tex_l1)")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    inputs = [arguments.table] + [path for path in (arguments.partition, arguments.lib) if path]
    missing = [path for path in inputs if not path.is_file()]
    for path in missing:
        fail(f"no file at {path}")
    if not missing:
        (partition if arguments.level == "tex_l1_bank" else top)(arguments)
    if arguments.level == "tex_l1_bank":
        say("The specification sets no insertion or skew target. These figures are for the record.")
    finish("clock_insertion", arguments.report)


if __name__ == "__main__":
    main()
