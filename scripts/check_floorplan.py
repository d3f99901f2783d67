import os
import pathlib
import re
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import floorplan  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# routing layers, scan chains and their balance, from the specification
TOP_LAYER = {"tex_l1_bank": "M6", "tex_l1": "M7"}
CHAINS = {"tex_l1_bank": 4, "tex_l1": 17}
PARTITION_CHAINS_PER_CHAIN = 2
CHAIN_BALANCE = 0.10
UTILIZATION_BAND = 0.10
EDGE_TOLERANCE = 0.5

failures = []


def fail(what):
    failures.append(what)
    print(f"FAIL {what}")


def load(path, lefs=()):
    db = odb.dbDatabase.create()
    if path.suffix == ".odb":
        odb.read_db(db, str(path))
    else:
        odb.read_lef(db, str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef"))
        for name in ("asap7sc7p5t_28_R_1x_220121a", "asap7sc7p5t_28_L_1x_220121a", "asap7sc7p5t_28_SL_1x_220121a",
                     "fakeram_256x128", "fakeram_32x46", "fakeregfile_128x64", "fakeregfile_64x64"):
            odb.read_lef(db, str(PLATFORM / "lef" / f"{name}.lef"))
        for lef in lefs:
            odb.read_lef(db, str(lef))
        odb.read_def(db.getTech(), str(path))
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_of(block, box):
    return tuple(round(microns(block, value), 4) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def setting(level, name):
    text = (ROOT / "flow" / level / "config.mk").read_text()
    found = re.search(rf"^export {name}\s*=\s*(.*)$", text, re.M)
    return found[1].split() if found else []


def check_outline(block, plan):
    die = box_of(block, block.getDieArea())
    core = box_of(block, block.getCoreArea())
    if any(abs(a - b) > 0.01 for a, b in zip(die, plan["die"])):
        fail(f"outline: die {die}, the plan's {plan['die']}")
    if any(abs(a - b) > 0.3 for a, b in zip(core, plan["core"])):
        fail(f"outline: core {core}, the plan's {plan['core']}")
    return core


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL") or master.getType().startswith("ENDCAP")


def utilization(block, core):
    # taps and fill carry no logic, and fill would count every free site of a finished layout
    cells = sum(inst.getMaster().getArea() for inst in block.getInsts() if not physical_only(inst.getMaster()))
    area = (core[2] - core[0]) * (core[3] - core[1])
    return microns(block, microns(block, cells)) / area


def check_utilization(block, plan, core):
    used = utilization(block, core)
    print(f"utilization {100 * used:.1f}% of the core, cells and macros without taps and fill")
    target = plan.get("utilization")
    if target is not None and abs(used - target) > UTILIZATION_BAND:
        fail(f"utilization: {100 * used:.1f}%, the plan's {100 * target:.0f}% +- {100 * UTILIZATION_BAND:.0f}")


def pin_side(block, inst):
    # the side of the macro on which its signal pins lie, as placed
    box = inst.getBBox()
    centre = (box.xMin() + box.xMax()) / 2
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            xs.append(x)
    if not xs:
        return None
    return "east" if sum(xs) / len(xs) > centre else "west"


def check_macros(block, plan):
    macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())
    placed = {}
    for inst in macros:
        x, y = microns(block, inst.getBBox().xMin()), microns(block, inst.getBBox().yMin())
        placed[inst.getName()] = (inst, x, y, inst.getOrient())

    expected = []
    for slot in plan.get("partitions", []):
        name = next((name for name, (inst, *_) in placed.items()
                     if inst.getMaster().getName() == "tex_l1_bank" and re.search(r"(\d+)", name)
                     and int(re.search(r"(\d+)", name)[1]) == slot["bank"]), None)
        expected.append((name, slot, f"partition {slot['bank']}"))
    for entry in plan["macros"]:
        names = sorted(name for name, (inst, *_) in placed.items() if inst.getMaster().getName() == entry["master"])
        if "lane" in entry:
            names = [name for name in names if re.search(rf"lane_?{entry['lane']}\b", name)]
        name = names[entry["rank"]] if entry["rank"] < len(names) else None
        expected.append((name, entry, f"{entry['master']} rank {entry['rank']}"))

    for name, entry, label in expected:
        if name is None:
            fail(f"macros: no instance for {label}")
            continue
        inst, x, y, orient = placed.pop(name)
        if orient != entry["orient"]:
            fail(f"macros: {name} in {orient}, the plan's {entry['orient']}")
        if abs(x - entry["x"]) > 0.1 or abs(y - entry["y"]) > 0.1:
            fail(f"macros: {name} at ({x:.3f}, {y:.3f}), the plan's ({entry['x']}, {entry['y']})")
        if "faces" in entry and pin_side(block, inst) != entry["faces"]:
            fail(f"macros: {name} has its pins to the {pin_side(block, inst)}, the plan's {entry['faces']}")
    for name in placed:
        fail(f"macros: {name} is not in the plan")
    return macros


def check_keepouts(block, macros, halo):
    # a cell counts by its centre, which global placement already keeps out of the blockages
    units = block.getDbUnitsPerMicron()
    zones = []
    for inst in macros:
        box = inst.getBBox()
        margin = int(halo * units)
        zones.append((inst.getName(), box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin))
    inside = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2
        y = (box.yMin() + box.yMax()) / 2
        for name, x0, y0, x1, y1 in zones:
            if x0 < x < x1 and y0 < y < y1:
                inside[name] = inside.get(name, 0) + 1
    for name, count in inside.items():
        fail(f"keep-outs: {count} cells within {halo} um of {name}")


def check_pins(block, plan, die):
    groups = {index: [] for index in range(len(plan["pins"]))}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        index = next(index for index, group in enumerate(plan["pins"]) if re.fullmatch(
            group["pattern"].replace("*", ".*"), bterm.getName()))
        pins = bterm.getBPins()
        if not pins or pins[0].getPlacementStatus() in ("NONE", "UNPLACED"):
            fail(f"pins: {bterm.getName()} is not placed")
            continue
        box = box_of(block, pins[0].getBBox())
        groups[index].append((bterm.getName(), box))

    for index, group in enumerate(plan["pins"]):
        side = group["side"]
        stretches = group.get("stretches") or [group["low"], group["high"]]
        stretches = list(zip(stretches[0::2], stretches[1::2]))
        low, high = stretches[0][0], stretches[-1][1]
        along = []
        for name, (x0, y0, x1, y1) in groups[index]:
            touches = {"left": x0 <= die[0] + EDGE_TOLERANCE, "right": x1 >= die[2] - EDGE_TOLERANCE,
                       "bottom": y0 <= die[1] + EDGE_TOLERANCE, "top": y1 >= die[3] - EDGE_TOLERANCE}[side]
            position = (y0 + y1) / 2 if side in ("left", "right") else (x0 + x1) / 2
            along.append(position)
            inside = any(start - EDGE_TOLERANCE <= position <= end + EDGE_TOLERANCE for start, end in stretches)
            if not touches or not inside:
                fail(f"pins: {name} at ({x0}, {y0}) is off its stretches {side} {stretches}")
        if group.get("spread") and along and max(along) - min(along) < 0.8 * (high - low):
            fail(f"pins: {group['pattern']} spans {max(along) - min(along):.1f} um of the {high - low:.1f} um it should spread over")


def partition_rows(block):
    # partitions by row, south first, each row from west to east, as boxes in microns
    rows = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "tex_l1_bank":
            box = box_of(block, inst.getBBox())
            rows.setdefault(box[1], []).append((inst.getName(), box))
    return [sorted(rows[y], key=lambda item: item[1][0]) for y in sorted(rows)]


def partition_gaps(block):
    rows = partition_rows(block)
    channels = [(west, east, round(east_box[0] - west_box[2], 4))
                for row in rows for (west, west_box), (east, east_box) in zip(row, row[1:])]
    spine = None
    if len(rows) == 2:
        spine = round(min(box[1] for _, box in rows[1]) - max(box[3] for _, box in rows[0]), 4)
    return rows, channels, spine


def check_channels(block, plan):
    rows, channels, spine = partition_gaps(block)
    shape = [len(row) for row in rows]
    if shape != [floorplan.COLUMNS, floorplan.COLUMNS]:
        fail(f"channels: partitions stand in rows of {shape}, the plan's two rows of {floorplan.COLUMNS}")
    for west, east, gap in channels:
        if gap > floorplan.CHANNEL or gap < 0:
            fail(f"channels: {gap:.3f} um between {west} and {east}, the specification's limit {floorplan.CHANNEL} um")
    planned = round(plan["spine"][1] - plan["spine"][0], 4)
    if spine is None or abs(spine - planned) > 0.1:
        fail(f"channels: spine {spine} um tall, the plan's {planned} um")
    if channels:
        gaps = [gap for *_, gap in channels]
        print(f"channels: {min(gaps):.3f} to {max(gaps):.3f} um over {len(gaps)}, spine {spine} um")
    return channels, spine


def check_layers(block, level):
    top = LAYERS.index(TOP_LAYER[level])
    maximum = setting(level, "MAX_ROUTING_LAYER")
    if maximum != [TOP_LAYER[level]]:
        fail(f"layers: MAX_ROUTING_LAYER is {maximum}, the specification's {TOP_LAYER[level]}")
    for name in setting(level, "IO_PLACER_H") + setting(level, "IO_PLACER_V"):
        if LAYERS.index(name) > top:
            fail(f"layers: pins are placed on {name}, above {TOP_LAYER[level]}")
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer()
                if layer and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > top and \
                        bterm.getSigType() not in ("POWER", "GROUND"):
                    fail(f"layers: pin {bterm.getName()} on {layer.getName()}")
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer and level == "tex_l1_bank" and layer.getName() in LAYERS and LAYERS.index(layer.getName()) > top:
                    fail(f"layers: {net.getName()} has a strap on {layer.getName()} above the partition's {TOP_LAYER[level]}")
                    return


def passes(inst):
    return re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) is not None


def next_stage(net, seen, depth=16):
    # the scan input, partition scan input or scan output that a net reaches, directly or through buffers
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            return "port", bterm.getName()
    for iterm in net.getITerms():
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        if inst.getName() + "/" + pin in seen:
            continue
        if pin == "SI" or (inst.getMaster().getName() == "tex_l1_bank" and pin.startswith("scan_in")):
            return "pin", iterm
    if depth:
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if passes(inst) and not iterm.isOutputSignal():
                output = next(term.getNet() for term in inst.getITerms() if term.isOutputSignal())
                if output is not None:
                    found = next_stage(output, seen, depth - 1)
                    if found:
                        return found
    return None


def follow(block, start):
    # from a scan input's net through SI and QN, buffers and partitions to a scan output
    net, flops, partitions, seen = start, [], [], set()
    while net is not None:
        found = next_stage(net, seen)
        if found is None:
            return flops, partitions, None
        kind, target = found
        if kind == "port":
            return flops, partitions, target
        inst, pin = target.getInst(), target.getMTerm().getName()
        seen.add(inst.getName() + "/" + pin)
        if pin == "SI":
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
        else:
            partitions.append(pin)
            net = inst.findITerm(pin.replace("scan_in", "scan_out")).getNet()
    return flops, partitions, None


def clock_port(net):
    # the port that clocks a pin, through clock gates, buffers and inverters
    for _ in range(32):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        master = drivers[0].getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A" if re.match(r"(BUF|INV|CKINV|HB)", master) else None
        if pin is None:
            return None
        net = drivers[0].findITerm(pin).getNet()
    return None


def partition_chains():
    # flops on each scan input's chain in the placed partition
    path = ROOT / "build" / "tex_l1_bank" / "results" / "asap7" / "tex_l1_bank" / "base" / "3_place.odb"
    if not path.exists():
        fail(f"chains: no partition database {path}")
        return None
    block = load(path)
    lengths = {}
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_in"):
            lengths[bterm.getName()] = len(follow(block, bterm.getNet())[0])
    return lengths


def check_chains(block, level):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"DFF[HL]Q", inst.getMaster().getName())]
    if plain and level == "tex_l1_bank":
        fail(f"chains: {len(plain)} flops without scan, first {plain[0]}")
    inputs = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                    key=lambda bterm: int(re.search(r"\[(\d+)\]", bterm.getName())[1]))
    if len(inputs) != CHAINS[level]:
        fail(f"chains: {len(inputs)} scan inputs, the specification's {CHAINS[level]}")
    inner = partition_chains() if level == "tex_l1" else {}
    if inner is None:
        return
    on_chain, lengths, own = set(), [], []
    for bterm in inputs:
        chain, partitions, end = follow(block, bterm.getNet())
        expected = bterm.getName().replace("scan_in", "scan_out")
        if end != expected:
            fail(f"chains: {bterm.getName()} reaches {end}, not {expected}")
        on_chain.update(inst.getName() for inst in chain)
        # the top's last chain holds its hclk flops alone
        clock = "hclk" if level == "tex_l1" and bterm is inputs[-1] else "clk"
        if clock == "clk":
            lengths.append(len(chain) + sum(inner[pin] for pin in partitions))
            own.append(len(chain))
            if level == "tex_l1" and len(partitions) != PARTITION_CHAINS_PER_CHAIN:
                fail(f"chains: {bterm.getName()} passes {len(partitions)} partition chains, "
                     f"the specification's {PARTITION_CHAINS_PER_CHAIN}")
        foreign = [inst.getName() for inst in chain if clock_port(inst.findITerm("CLK").getNet()) != clock]
        if foreign:
            fail(f"chains: {bterm.getName()} holds {len(foreign)} flops not clocked by {clock}, first {foreign[0]}")
    missing = [inst.getName() for inst in flops if inst.getName() not in on_chain]
    if missing:
        fail(f"chains: {len(missing)} scan flops on no chain, first {missing[0]}")
    # the level's own clk flops shared within one flop, and the longest chain within the balance target
    if lengths:
        if max(own) - min(own) > 1:
            fail(f"chains: the level's own flops are shared {min(own)} to {max(own)} over the chains")
        print(f"chains: {len(lengths)} of {lengths}, {own} of them the level's own")
        if not min(lengths):
            fail(f"chains: chain {lengths.index(0)} holds no flop")
            return
        spread = max(lengths) / min(lengths) - 1
        print(f"chains: the longest {100 * spread:.2f}% over the shortest")
        if spread > CHAIN_BALANCE:
            fail(f"chains: the longest chain holds {max(lengths)} flops, {100 * spread:.1f}% over the shortest "
                 f"({min(lengths)}), against {100 * CHAIN_BALANCE:.0f}%")


def main():
    level, path = sys.argv[1], pathlib.Path(sys.argv[2])
    bank = floorplan.partition_plan()
    plan = bank if level == "tex_l1_bank" else floorplan.top_plan(bank)
    block = load(path)
    print(f"{level}: {path}")

    core = check_outline(block, plan)
    check_utilization(block, plan, core)
    macros = check_macros(block, plan)
    check_keepouts(block, macros, plan["halo"])
    check_pins(block, plan, plan["die"])
    if level == "tex_l1":
        check_channels(block, plan)
    check_layers(block, level)
    check_chains(block, level)

    if failures:
        print(f"check_floorplan: {len(failures)} failures")
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
