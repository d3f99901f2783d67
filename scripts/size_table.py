import argparse
import collections
import contextlib
import datetime
import io
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
KIT_LEFS = ["asap7_tech_1x_201209", "asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a",
            "asap7sc7p5t_28_SL_1x_220121a", "fakeram_256x128", "fakeram_32x46", "fakeregfile_128x64",
            "fakeregfile_64x64"]
PARTITION_LEF = ROOT / "build" / "tex_l1_bank" / "views" / "tex_l1_bank.lef"

# the estimate of the requirement, 8 x 22,000 + 16,000
ESTIMATE = {"tex_l1_bank": 22000, "tex_l1": 16000}
COPIES = 8

# units by the RTL instance path that begins a cell's name, first match counting
# (the level's own logic has no path)
UNITS = {
    "tex_l1": [
        ("wave lists", r"u_lane\d\.g_wave\[\d+\]\.u_wave"),
        ("lane units", r"u_lane\d"),
        ("request inputs", r"u_req_in\d"),
        ("return stations", r"g_return\[\d+\]\.g_column\[\d+\]\.u_station"),
        ("return merges", r"g_return\[\d+\]\.u_merge"),
        ("miss port", r"u_miss_port"),
        ("L2 request port", r"u_l2_req_port"),
        ("fill port", r"u_fill_port"),
        ("AHB slave", r"u_ahb_slave"),
        ("registers", r"u_regs"),
        ("core control", r"u_core_ctrl"),
        ("TAP", r"u_tap"),
        ("BIST controller", r"u_bist_ctrl"),
        ("BIST engines", r"u_(table|buffer)_bist"),
        ("partitions", r"u_bank\d"),
    ],
    "tex_l1_bank": [
        ("miss entries", r"u_entries"),
        ("output queues", r"u_output\d"),
        ("request queues", r"u_queue\d"),
        ("fill", r"u_fill"),
        ("sets", r"u_sets"),
        ("pipe", r"u_pipe"),
        ("BIST engines", r"u_(data|tag)_bist"),
        ("data arrays", r"g_data\[\d+\]\.u_ram"),
        ("tag arrays", r"g_tag\[\d+\]\.u_ram"),
    ],
}
OWN = {"tex_l1": "spine", "tex_l1_bank": "bank logic"}

CLASSES = ["logic", "sequential", "buffers", "clock tree", "hold", "repair"]
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL|ICG|ASYNC)")
BUFFER = re.compile(r"(BUF|INV|HB)")
STANDARD = re.compile(r"\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
HOLD = re.compile(r"(eco_)?hold_?\d+$")
ANONYMOUS = re.compile(r"(_\d+_|\$.*)$")

failures = []


def fail(what):
    failures.append(what)
    print(f"FAIL {what}")


class Design:
    def __init__(self, level):
        self.level = level
        self.names, self.kinds, self.units, self.added = [], [], [], []
        self.inputs, self.outputs = [], []
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.physical = collections.Counter()
        self.paths = collections.defaultdict(set)

    def add(self, name, kind, inputs, outputs, added=False):
        index = len(self.names)
        self.names.append(name)
        self.kinds.append(kind)
        self.added.append(added)
        self.units.append(None)
        self.inputs.append(inputs)
        self.outputs.append(outputs)
        for net in inputs:
            self.sinks[net].append(index)
        for net in outputs:
            self.drivers[net].append(index)


def unit_of_name(level, name):
    for unit, pattern in UNITS[level]:
        found = re.match(rf"{pattern}(?=\.|$)", name)
        if found:
            return unit, found[0]
    if "." in name:
        return None, None
    return OWN[level], None


def standard_kind(master, flow_added, clocked, name):
    if SEQUENTIAL.match(master):
        return "sequential"
    if clocked:
        return "clock tree"
    if HOLD.match(name):
        return "hold"
    if flow_added:
        return "repair"
    if BUFFER.match(master):
        return "buffers"
    return "logic"


def name_units(design):
    # flow cells and anonymous logic are left to the graph
    for index, name in enumerate(design.names):
        kind = design.kinds[index]
        if design.added[index] or kind not in ("logic", "sequential", "buffers", "macro") or ANONYMOUS.match(name):
            continue
        unit, path = unit_of_name(design.level, name)
        if unit is None:
            fail(f"{design.level}: no unit for the instance path of {name}")
            continue
        design.units[index] = unit
        if path is not None:
            design.paths[unit].add(path)


def physical_group(master, kind):
    if "ANTENNA" in kind or "ANTENNA" in master:
        return "antenna diodes"
    if "WELLTAP" in kind or kind.startswith("ENDCAP") or "TAPCELL" in master:
        return "taps and endcaps"
    return "fill"


def vote(design, index, neighbours):
    counts = collections.Counter()
    for other in neighbours:
        unit = design.units[other]
        if unit is not None and unit != "partitions":
            counts[unit] += 1
    if not counts:
        return None
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


def graph_units(design):
    # A cell fed by the registers of one unit alone belongs to it, since a unit decodes its outputs from its own
    # state. Any other cell takes the unit of most of its loads, and one that feeds only ports or partitions takes
    # its drivers' unit.
    open_cells = [index for index, unit in enumerate(design.units) if unit is None]
    loads = {index: [sink for net in design.outputs[index] for sink in design.sinks[net]] for index in open_cells}
    feeds = {index: [driver for net in design.inputs[index] for driver in design.drivers[net]] for index in open_cells}
    sources = source_units(design, open_cells, feeds)
    for index in open_cells:
        if len(sources[index]) == 1 and None not in sources[index]:
            design.units[index] = next(iter(sources[index]))
    for order, neighbours in ((reverse_order(design, open_cells, loads), loads),
                              (reverse_order(design, open_cells, feeds), feeds)):
        for index in order:
            if design.units[index] is None:
                design.units[index] = vote(design, index, neighbours[index])
        # cells on a loop are not in the order and settle by repeated votes
        changed = True
        while changed:
            changed = False
            for index in open_cells:
                if design.units[index] is None:
                    design.units[index] = vote(design, index, neighbours[index])
                    changed = changed or design.units[index] is not None
    # what is left joins only ports and partitions, the level's own wiring
    for index in open_cells:
        if design.units[index] is None:
            design.units[index] = OWN[design.level]


def source_units(design, open_cells, feeds):
    # ports, macros and partitions count as None
    sources = {}
    for index in reverse_order(design, open_cells, feeds):
        found = set()
        for net in design.inputs[index]:
            if not design.drivers[net]:
                found.add(None)
            for driver in design.drivers[net]:
                if driver in sources:
                    found |= sources[driver]
                elif design.kinds[driver] == "macro" or design.units[driver] is None:
                    found.add(None)
                else:
                    found.add(design.units[driver])
        sources[index] = frozenset(found)
    for index in open_cells:
        sources.setdefault(index, frozenset([None]))
    return sources


def reverse_order(design, open_cells, neighbours):
    # open cells, each after every open neighbour it waits on
    waiting = {index: 0 for index in open_cells}
    waiters = collections.defaultdict(list)
    for index in open_cells:
        for other in set(neighbours[index]):
            if other in waiting and other != index:
                waiting[index] += 1
                waiters[other].append(index)
    ready = [index for index, count in waiting.items() if count == 0]
    order = []
    while ready:
        index = ready.pop()
        order.append(index)
        for waiter in waiters[index]:
            waiting[waiter] -= 1
            if waiting[waiter] == 0:
                ready.append(waiter)
    return order


def library(lefs):
    db = odb.dbDatabase.create()
    for path in lefs:
        if not path.exists():
            fail(f"no LEF at {path}")
            continue
        odb.read_lef(db, str(path))
    pins = {}
    for lib in db.getLibs():
        for master in lib.getMasters():
            pins[master.getName()] = {re.sub(r"\[\d+\]$", "", mterm.getName()): mterm.getIoType()
                                      for mterm in master.getMTerms()}
    return pins


def net_bits(text, widths, where):
    # constants are dropped
    text = text.strip()
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ValueError(where)
        text = text[1:-1]
    bits = []
    for token in re.findall(r"\\\S+|[^\s,]+", text):
        if re.fullmatch(r"\d+'[bhd][0-9a-fA-FxXzZ_]+", token):
            continue
        if token.startswith("\\"):
            bits.append(token[1:])
        elif re.fullmatch(r"[A-Za-z_]\w*\[\d+\]", token):
            bits.append(token)
        elif re.fullmatch(r"[A-Za-z_]\w*", token):
            if token in widths:
                high, low = widths[token]
                bits += [f"{token}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(token)
        else:
            raise ValueError(where)
    return bits


def read_netlist(level, path, lefs):
    # any line that is not of a form yosys writes stops the count
    pins = library(lefs)
    design = Design(level)
    widths = {}
    instance = None
    header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        where = f"{path}:{number}"
        text = line.strip()
        if header:
            header = not text.endswith(");")
            continue
        if not text or re.fullmatch(r"/\*.*\*/|\(\*.*\*\)", text):
            continue
        if instance is not None:
            found = re.fullmatch(r"\.(\w+)\((.*)\),?", text)
            if found:
                try:
                    instance["pins"].append((found[1], net_bits(found[2], widths, where)))
                except ValueError:
                    fail(f"unparsed connection at {where}: {text[:100]}")
                    return None
                continue
            if text == ");":
                add_instance(design, instance, pins)
                instance = None
                continue
            fail(f"unparsed line at {where}: {text[:100]}")
            return None
        if re.match(r"module\s+\w+\s*\(", text):
            header = not text.endswith(");")
            continue
        found = re.fullmatch(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", text)
        if found:
            if found[2]:
                widths[found[5].lstrip("\\")] = (int(found[3]), int(found[4]))
            continue
        found = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\(", text)
        if found:
            instance = {"master": found[1], "name": found[2].lstrip("\\"), "pins": [], "where": where}
            continue
        if text == "endmodule":
            continue
        fail(f"unparsed line at {where}: {text[:100]}")
        return None
    if instance is not None:
        fail(f"{path} ends inside instance {instance['name']}")
        return None
    return design


def add_instance(design, instance, pins):
    master = instance["master"]
    directions = pins.get(master)
    if directions is None:
        fail(f"no LEF master {master} for {instance['name']} at {instance['where']}")
        return
    inputs, outputs = [], []
    for pin, bits in instance["pins"]:
        direction = directions.get(pin)
        if direction is None:
            fail(f"{master} has no pin {pin}, at {instance['where']}")
            return
        (outputs if direction == "OUTPUT" else inputs).extend(bits)
    if not STANDARD.match(master):
        kind = "macro"
    elif PHYSICAL.match(master):
        design.physical[physical_group(master, "")] += 1
        return
    else:
        kind = standard_kind(master, False, False, instance["name"])
    design.add(instance["name"], kind, inputs, outputs)


def read_database(level, path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    if block is None:
        fail(f"{path} holds no design")
        return None
    design = Design(level)
    for inst in block.getInsts():
        master = inst.getMaster()
        if check_floorplan.physical_only(master) or PHYSICAL.match(master.getName()):
            design.physical[physical_group(master.getName(), master.getType())] += 1
            continue
        inputs, outputs, clocked = [], [], False
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if iterm.getIoType() == "OUTPUT":
                outputs.append(net.getName())
            else:
                inputs.append(net.getName())
                clocked = clocked or net.getSigType() == "CLOCK"
        name = inst.getName().replace("\\", "")
        added = inst.getSourceType() == "TIMING"
        if master.isBlock():
            kind = "macro"
        else:
            kind = standard_kind(master.getName(), added, clocked, name)
        design.add(name, kind, inputs, outputs, added)
    odb.dbDatabase.destroy(db)
    return design


def count(design):
    name_units(design)
    graph_units(design)
    cells = collections.defaultdict(collections.Counter)
    macros = collections.Counter()
    for index, unit in enumerate(design.units):
        if design.kinds[index] == "macro":
            macros[unit] += 1
        else:
            cells[unit][design.kinds[index]] += 1
    return cells, macros


def measure(level, path, lefs):
    stamp = datetime.datetime.fromtimestamp(path.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    if path.suffix == ".odb":
        design = read_database(level, path)
    elif path.suffix == ".v":
        design = read_netlist(level, path, lefs)
    else:
        fail(f"{path} is neither a netlist (.v) nor a database (.odb)")
        return None
    if design is None or failures:
        return None
    cells, macros = count(design)
    if level == "tex_l1" and macros["partitions"] != COPIES:
        fail(f"{path} holds {macros['partitions']} partitions, not {COPIES}")
        return None
    total = sum(sum(counter.values()) for counter in cells.values())
    if total == 0:
        fail(f"no standard cells in {path}")
        return None
    copies = {unit: len(paths) for unit, paths in design.paths.items()}
    return {"level": level, "path": path, "stamp": stamp, "cells": cells, "macros": macros, "copies": copies,
            "physical": design.physical, "total": total}


def detail(result):
    level = result["level"]
    print(f"{level}, {result['path']} ({result['stamp']})")
    print(f"  {'unit':<22}" + "".join(f"{name:>11}" for name in CLASSES) + f"{'cells':>9}{'macros':>8}")
    for unit in [OWN[level]] + [unit for unit, _ in UNITS[level]]:
        counter = result["cells"].get(unit, collections.Counter())
        copies = result["copies"].get(unit, 0)
        label = f"{unit}, {copies}" if copies > 1 else unit
        print(f"  {label:<22}" + "".join(f"{counter[name]:>11,}" for name in CLASSES)
              + f"{sum(counter.values()):>9,}{result['macros'].get(unit, 0):>8}")
    columns = collections.Counter()
    for counter in result["cells"].values():
        columns.update(counter)
    print(f"  {'all':<22}" + "".join(f"{columns[name]:>11,}" for name in CLASSES)
          + f"{result['total']:>9,}{sum(result['macros'].values()):>8}")
    if result["physical"]:
        print("  not counted: " + ", ".join(f"{count:,} {group}" for group, count in sorted(result["physical"].items())))
    print()


def summary(results):
    top_synthesis, bank_synthesis, bank_routed, top_routed = results
    bank_estimate, top_estimate = ESTIMATE["tex_l1_bank"], ESTIMATE["tex_l1"]
    design_estimate = COPIES * bank_estimate + top_estimate
    waiting = "waiting"
    top_figure = f"{top_routed['total']:,}" if top_routed else waiting
    whole_routed = top_routed["total"] + COPIES * bank_routed["total"] if top_routed else None
    print(f"standard cells against the estimate of {design_estimate:,}, taps, endcaps and fill left out")
    print(f"  {'level':<32}{'estimate':>10}{'synthesis':>12}{'routed':>12}")
    print(f"  {'tex_l1_bank, each':<32}{bank_estimate:>10,}{bank_synthesis['total']:>12,}{bank_routed['total']:>12,}")
    print(f"  {'tex_l1 own logic':<32}{top_estimate:>10,}{top_synthesis['total']:>12,}{top_figure:>12}")
    whole_synthesis = top_synthesis["total"] + COPIES * bank_synthesis["total"]
    whole_figure = f"{whole_routed:,}" if whole_routed else waiting
    print(f"  {f'whole design, top + {COPIES} x bank':<32}{design_estimate:>10,}{whole_synthesis:>12,}{whole_figure:>12}")
    mixed = top_synthesis["total"] + COPIES * bank_routed["total"]
    print(f"  partitions routed and the top synthesized: {mixed:,}, {100 * (mixed / design_estimate - 1):+.1f}% on the "
          f"estimate")
    if whole_routed:
        print(f"  both levels routed: {whole_routed:,}, {100 * (whole_routed / design_estimate - 1):+.1f}% on the "
              f"estimate")
    else:
        print("  the top's routed figures wait for its routed database")
    top_macros = sum(top_synthesis["macros"].values()) - top_synthesis["macros"].get("partitions", 0)
    bank_macros = sum(bank_routed["macros"].values())
    print(f"  SRAM macros: {top_macros} at the top and {bank_macros} a partition, {top_macros + COPIES * bank_macros} "
          f"in all")
    print()


def main():
    parser = argparse.ArgumentParser(description="standard cells and macros by RTL unit, at synthesis and routed")
    parser.add_argument("--top-synthesis", type=pathlib.Path, required=True, help="the top's netlist")
    parser.add_argument("--bank-synthesis", type=pathlib.Path, required=True, help="the partition's netlist")
    parser.add_argument("--bank-routed", type=pathlib.Path, required=True, help="the partition's routed database")
    parser.add_argument("--top-routed", type=pathlib.Path, help="the top's routed database, once there is one")
    parser.add_argument("--lef", type=pathlib.Path, default=PARTITION_LEF,
                        help="the partition's abstract, for the top's netlist")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    kit = [check_floorplan.PLATFORM / "lef" / f"{name}.lef" for name in KIT_LEFS]
    inputs = [("tex_l1", arguments.top_synthesis, kit + [arguments.lef]),
              ("tex_l1_bank", arguments.bank_synthesis, kit),
              ("tex_l1_bank", arguments.bank_routed, kit),
              ("tex_l1", arguments.top_routed, kit)]
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        for _, path, _ in inputs:
            if path is not None and not path.exists():
                fail(f"no netlist or database at {path}")
        results = []
        for level, path, lefs in inputs:
            result = None
            if path is not None and not failures:
                result = measure(level, path, lefs)
            if result is not None:
                detail(result)
            results.append(result)
        if not failures:
            summary(results)
        print(f"size_table: {len(failures)} failures" if failures else "size_table: pass")
    sys.stdout.write(output.getvalue())
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(f"written by scripts/size_table.py\n{output.getvalue()}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
