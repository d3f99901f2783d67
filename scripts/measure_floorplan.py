import argparse
import contextlib
import io
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402
import floorplan  # noqa: E402

# synthesis moves the cell area by a few percent of the plan's estimate, so the start is held to a band
START_BAND = 0.02


def partition(databases, lefs):
    start, *later = databases
    block = check_floorplan.load(start, lefs)
    core = check_floorplan.box_of(block, block.getCoreArea())
    if core[2] <= core[0] or core[3] <= core[1]:
        check_floorplan.fail(f"utilization: {start} has no core rows")
        return
    used = check_floorplan.utilization(block, core)
    target = floorplan.STARTING_UTILIZATION
    print(f"starting utilization  {100 * used:5.1f}%  {start}")
    print(f"  the specification's {100 * target:.0f}% +- {100 * START_BAND:.0f}, cells and macros without taps and fill")
    if abs(used - target) > START_BAND:
        check_floorplan.fail(f"utilization: {100 * used:.1f}% at the start, the specification's {100 * target:.0f}%")
    for path in later:
        block = check_floorplan.load(path, lefs)
        final = check_floorplan.utilization(block, check_floorplan.box_of(block, block.getCoreArea()))
        print(f"utilization           {100 * final:5.1f}%  {path}")
        print(f"  {100 * (final - used):+.1f} points since the floorplan")


def top(databases, lefs):
    plan = floorplan.top_plan(floorplan.partition_plan())
    for path in databases:
        block = check_floorplan.load(path, lefs)
        print(f"partitions of {path}")
        rows, channels, spine = check_floorplan.partition_gaps(block)
        for row in reversed(rows):
            print("  " + "  ".join(f"{name} x {box[0]:.3f}-{box[2]:.3f}" for name, box in row))
        for west, east, gap in channels:
            print(f"  channel {west} to {east}  {gap:.3f} um")
        check_floorplan.check_channels(block, plan)
        print(f"  the specification's channels at most {floorplan.CHANNEL} um and spine {floorplan.SPINE} um")


def main():
    parser = argparse.ArgumentParser(description="partition utilization, channels and spine against the plan")
    parser.add_argument("level", choices=["tex_l1_bank", "tex_l1"])
    parser.add_argument("databases", nargs="+", type=pathlib.Path,
                        help="tex_l1_bank: the floorplan database, then later ones; tex_l1: the top")
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path, help="more LEF for a DEF")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        missing = [path for path in arguments.databases if not path.exists()]
        for path in missing:
            check_floorplan.fail(f"no database at {path}")
        if not missing:
            (partition if arguments.level == "tex_l1_bank" else top)(arguments.databases, arguments.lef)
        failures = check_floorplan.failures
        print(f"measure_floorplan: {len(failures)} failures" if failures else "measure_floorplan: pass")
    sys.stdout.write(output.getvalue())
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(f"written by scripts/measure_floorplan.py\n{output.getvalue()}")
    sys.exit(1 if check_floorplan.failures else 0)


if __name__ == "__main__":
    main()
