import argparse
import contextlib
import io
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

# the specification counts cells, so the area share is reported beside it only
SLVT_LIMIT = 0.25
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def census(block):
    counts, areas = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or check_floorplan.physical_only(master):
            continue
        found = re.search(r"_ASAP7_75t_(\w+)$", master.getName())
        flavour = NAMES.get(found[1], found[1]) if found else "other"
        counts[flavour] = counts.get(flavour, 0) + 1
        areas[flavour] = areas.get(flavour, 0.0) + check_floorplan.microns(block, check_floorplan.microns(block, master.getArea()))
    return counts, areas


def table(title, counts, areas):
    cells = sum(counts.values())
    area = sum(areas.values())
    print(title)
    print(f"  {'flavour':<8} {'cells':>8} {'share':>7} {'area_um2':>10} {'share':>7}")
    for flavour in sorted(counts):
        print(f"  {flavour:<8} {counts[flavour]:>8} {100 * counts[flavour] / cells:>6.1f}% "
              f"{areas[flavour]:>10.1f} {100 * areas[flavour] / area:>6.1f}%")
    print(f"  {'all':<8} {cells:>8} {'':>7} {area:>10.1f}")
    count_share = counts.get("SLVT", 0) / cells
    area_share = areas.get("SLVT", 0.0) / area
    verdict = "within" if count_share <= SLVT_LIMIT else "over"
    print(f"  SLVT {100 * count_share:.1f}% of cells ({100 * area_share:.1f}% of cell area), {verdict} "
          f"the specification's {100 * SLVT_LIMIT:.0f}% of cells")
    if count_share > SLVT_LIMIT:
        check_floorplan.fail(f"threshold: {title} has {100 * count_share:.1f}% SLVT cells")


def measure(arguments):
    if not arguments.database.exists():
        check_floorplan.fail(f"threshold: no database at {arguments.database}")
        return
    block = check_floorplan.load(arguments.database)
    counts, areas = census(block)
    if not counts:
        check_floorplan.fail(f"threshold: no standard cells in {arguments.database}")
        return
    table(f"{arguments.level} ({arguments.database})", counts, areas)

    if arguments.partition is None:
        return
    copies = sum(1 for inst in block.getInsts() if inst.getMaster().getName() == "tex_l1_bank")
    partition_counts, partition_areas = census(check_floorplan.load(arguments.partition))
    if not copies or not partition_counts:
        check_floorplan.fail(f"threshold: {copies} partitions in the top and {sum(partition_counts.values())} cells "
                             f"in {arguments.partition}")
        return
    for flavour in partition_counts:
        counts[flavour] = counts.get(flavour, 0) + copies * partition_counts[flavour]
        areas[flavour] = areas.get(flavour, 0.0) + copies * partition_areas[flavour]
    table(f"whole design, the top and {copies} x {arguments.partition}", counts, areas)


def main():
    parser = argparse.ArgumentParser(description="standard cells by threshold flavour against the SLVT limit")
    parser.add_argument("level", choices=["tex_l1_bank", "tex_l1"])
    parser.add_argument("database", type=pathlib.Path, help="odb, or DEF on the kit's LEF")
    parser.add_argument("--partition", type=pathlib.Path, help="the partition's database, for the whole design")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        measure(arguments)
        failures = check_floorplan.failures
        print(f"check_threshold: {len(failures)} failures" if failures else "check_threshold: pass")
    sys.stdout.write(output.getvalue())
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(f"written by scripts/check_threshold.py\n{output.getvalue()}")
    sys.exit(1 if check_floorplan.failures else 0)


if __name__ == "__main__":
    main()
