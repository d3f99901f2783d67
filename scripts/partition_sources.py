import argparse
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

NETS = {"VDD": None, "VSS": 0.0}


def vias(block, inst, net):
    # the top grid's vias onto the partition's M6 supply pins, in the partition's own coordinates
    box = inst.getBBox()
    inverse = inst.getTransform()
    inverse.invert()
    found = []
    for swire in block.findNet(net).getSWires():
        for shape in swire.getWires():
            if not shape.isVia():
                continue
            via = shape.getBlockVia() or shape.getTechVia()
            if via.getBottomLayer().getName() != "M6" or via.getTopLayer().getName() != "M7":
                continue
            x, y = shape.getViaXY()
            if not (box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()):
                continue
            point = odb.Point(x, y)
            inverse.apply(point)
            size = min(shape.xMax() - shape.xMin(), shape.yMax() - shape.yMin())
            found.append((point.getX(), point.getY(), size))
    return found


def main():
    parser = argparse.ArgumentParser(description="voltage sources of a partition at the top grid's vias onto its M6 pins")
    parser.add_argument("top", type=pathlib.Path, help="the top's database")
    parser.add_argument("out", type=pathlib.Path, help="folder for NET.vsrc")
    parser.add_argument("--supply", type=float, required=True, help="VDD in volts")
    parser.add_argument("--instance", help="partition to take the vias of; default the one with the fewest")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path, help="more LEF for a DEF")
    arguments = parser.parse_args()
    if not arguments.top.is_file():
        sys.exit(f"no database at {arguments.top}")

    block = check_floorplan.load(arguments.top, arguments.lef)
    units = block.getDbUnitsPerMicron()
    partitions = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "tex_l1_bank"),
                        key=lambda inst: inst.getName())
    if not partitions:
        sys.exit(f"{arguments.top}: no tex_l1_bank instance")
    nets = [name for name in NETS if block.findNet(name) is not None]
    if nets != list(NETS):
        sys.exit(f"{arguments.top}: supply nets {nets}, not {list(NETS)}")

    found = {inst.getName(): {net: vias(block, inst, net) for net in NETS} for inst in partitions}
    for name, by_net in found.items():
        print(f"{name}: " + ", ".join(f"{len(points)} {net} vias" for net, points in by_net.items()))
    unjoined = [f"{name} {net}" for name, by_net in found.items() for net, points in by_net.items() if not points]
    if unjoined:
        sys.exit(f"{arguments.top}: no M6-M7 supply vias on {', '.join(unjoined)}")

    # fewer vias feed the same current through fewer points, so by default the worst-fed copy is taken
    chosen = arguments.instance or min(found, key=lambda name: min(len(points) for points in found[name].values()))
    if chosen not in found:
        sys.exit(f"{arguments.top}: no partition {chosen}")
    arguments.out.mkdir(parents=True, exist_ok=True)
    for net, voltage in NETS.items():
        voltage = arguments.supply if voltage is None else voltage
        lines = [f"{x / units},{y / units},{size / units},{voltage}" for x, y, size in sorted(found[chosen][net])]
        (arguments.out / f"{net}.vsrc").write_text("\n".join(lines) + "\n")
    (arguments.out / "sources.txt").write_text(
        f"written by scripts/partition_sources.py from {arguments.top}\n"
        f"sources at the M6-M7 vias over {chosen}: "
        + ", ".join(f"{len(found[chosen][net])} {net}" for net in NETS) + "\n")
    print(f"sources of {chosen} into {arguments.out}")


if __name__ == "__main__":
    main()
