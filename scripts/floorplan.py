#!/usr/bin/env python3
import argparse
import math
import pathlib

# asap7 grids
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M3_PITCH = 0.036
M5_PITCH = 0.048
M4_PITCH = 0.048
# the partitions' vertical pins lie on M3 and M5 tracks, so copies stand on a common multiple of both pitches
PIN_GRID = 0.144
MARGIN = 4 * ROW_HEIGHT

# sizes from the specification, section Floorplan
PARTITION_WIDTH = 135.0
PARTITION_HEIGHT = 92.0
PARTITION_CELLS = 22000
CELL_AREA = 0.16
STARTING_UTILIZATION = 0.54
CHANNEL = 12.0
SPINE = 68.0
EAST_COLUMN = 50.0
WEST_STRIP = 15.0
EDGE_STRIP = 5.0
DATA_KEEPOUT = 4.0
COLUMNS = 4

# kit macros
MACRO_SIZE = {
    "fakeram_256x128": (16.72, 84.0),
    "fakeram_32x46": (6.08, 11.2),
    "fakeregfile_128x64": (8.36, 33.6),
    "fakeregfile_64x64": (8.36, 28.0),
}
HALO = 2.0

# band between the spine edge and the tags for miss entries and output queues
TAG_LIFT = 20.0
# space between the two tag columns for the compare and way select
TAG_GAP = 24.0

# bumps, from the specification, section Power grid
BUMP_PITCH = 50.0
BUMP_PAD = 16.0
STRAP_PITCH = 10.0
STRAP_WIDTH = 1.6
FEED_OFFSETS = (-5.0, 0.0, 5.0)


def down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 4)


def up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 4)


def partition_plan():
    macro_area = 2 * 16.72 * 84.0 + 4 * 6.08 * 11.2
    needed = (PARTITION_CELLS * CELL_AREA + macro_area) / STARTING_UTILIZATION
    width = PARTITION_WIDTH
    height = PARTITION_HEIGHT
    rows = math.floor((height - 2 * MARGIN) / ROW_HEIGHT)
    sites = math.floor((width - 2 * MARGIN) / SITE_WIDTH)
    core = (MARGIN, MARGIN, round(MARGIN + sites * SITE_WIDTH, 4), round(MARGIN + rows * ROW_HEIGHT, 4))
    if width * height < needed:
        raise SystemExit(f"partition {width} x {height} is below the {needed:.0f} um2 needed")

    macros = []
    data_width, data_height = MACRO_SIZE["fakeram_256x128"]
    data_y = up(DATA_KEEPOUT, M4_PITCH)
    macros.append(dict(master="fakeram_256x128", rank=0, x=up(core[0], SITE_WIDTH), y=data_y,
                       orient="MY", faces="east"))
    macros.append(dict(master="fakeram_256x128", rank=1, x=down(core[2] - data_width, SITE_WIDTH), y=data_y,
                       orient="R0", faces="west"))

    tag_width, tag_height = MACRO_SIZE["fakeram_32x46"]
    centre = width / 2
    west_x = down(centre - TAG_GAP / 2 - tag_width, SITE_WIDTH)
    east_x = up(centre + TAG_GAP / 2, SITE_WIDTH)
    lower_y = up(core[1] + TAG_LIFT, M4_PITCH)
    upper_y = up(lower_y + tag_height + 2 * HALO, M4_PITCH)
    for rank, (x, y, orient, faces) in enumerate([(west_x, upper_y, "MY", "east"), (west_x, lower_y, "MY", "east"),
                                                  (east_x, upper_y, "R0", "west"), (east_x, lower_y, "R0", "west")]):
        macros.append(dict(master="fakeram_32x46", rank=rank, x=x, y=y, orient=orient, faces=faces))

    pins = [dict(pattern="*", side="bottom", low=core[0], high=core[2])]
    return dict(level="tex_l1_bank", die=(0.0, 0.0, width, height), core=core, macros=macros, pins=pins,
                utilization=STARTING_UTILIZATION, needed_area=round(needed, 1), halo=HALO)


def top_plan(bank):
    bank_width = bank["die"][2]
    bank_height = bank["die"][3]

    # column pitch on the M3 and M5 track grids, so that every copy's pins lie on the top's tracks
    column_pitch = down(bank_width + CHANNEL, PIN_GRID)
    first_x = down(WEST_STRIP, PIN_GRID)
    south_y = EDGE_STRIP
    north_y = round(south_y + bank_height + SPINE, 4)
    columns_end = round(first_x + (COLUMNS - 1) * column_pitch + bank_width, 4)
    width = round(WEST_STRIP + COLUMNS * bank_width + (COLUMNS - 1) * CHANNEL + EAST_COLUMN, 4)
    height = round(2 * EDGE_STRIP + 2 * bank_height + SPINE, 4)
    rows = math.floor((height - 2 * MARGIN) / ROW_HEIGHT)
    sites = math.floor((width - 2 * MARGIN) / SITE_WIDTH)
    core = (MARGIN, MARGIN, round(MARGIN + sites * SITE_WIDTH, 4), round(MARGIN + rows * ROW_HEIGHT, 4))

    # station k serves bank k in the north row and bank k + 4 in the south row
    partitions = []
    for number in range(2 * COLUMNS):
        column = number % COLUMNS
        north = number < COLUMNS
        partitions.append(dict(bank=number, column=column, row="north" if north else "south",
                               x=round(first_x + column * column_pitch, 4), y=north_y if north else south_y,
                               orient="R0" if north else "MX"))

    # lane units: two macro columns a lane, lane 0 in the north half. The east column's files face west, into the
    # middle between the columns. The west column stands beside the partitions, north and south of the spine's end,
    # and faces east into the same middle, so that the spine meets the east column on every layer. Between the spine
    # and the middle (run R18, facing the spine) the west column left the lanes' logic one 4 um gap and M6 over the
    # files, and global routing cleared its overflow there only by detours of up to 360 um (design review, row L7)
    middle = down((core[1] + core[3]) / 2, M4_PITCH)
    spine_half = SPINE / 2
    file_width = MACRO_SIZE["fakeregfile_64x64"][0]
    west_column = up(columns_end + HALO, SITE_WIDTH)
    east_column = down(core[2] - file_width, SITE_WIDTH)
    macros = []
    for lane in (0, 1):
        stacks = {"west": [("fakeregfile_128x64", 0), ("fakeregfile_64x64", 0)],
                  "east": [("fakeregfile_64x64", 1), ("fakeregfile_64x64", 2), ("fakeregfile_64x64", 3)]}
        for side, stack in stacks.items():
            x = west_column if side == "west" else east_column
            orient = "MY" if side == "west" else "R0"
            faces = "east" if side == "west" else "west"
            offset = spine_half + HALO if side == "west" else HALO
            for master, rank in stack:
                height_of = MACRO_SIZE[master][1]
                if lane == 0:
                    y = up(middle + offset, M4_PITCH)
                else:
                    y = down(middle - offset - height_of, M4_PITCH)
                offset += height_of + 2 * HALO
                macros.append(dict(master=master, lane=lane, rank=rank, x=x, y=y, orient=orient, faces=faces))

    # pins by edge; the south pins take 60 um about the channel between columns 1 and 2
    spine = (round(south_y + bank_height, 4), north_y)
    spine_middle = round((spine[0] + spine[1]) / 2, 4)
    middle_channel = (round(first_x + column_pitch + bank_width, 4), round(first_x + 2 * column_pitch, 4))
    channel_centre = (middle_channel[0] + middle_channel[1]) / 2
    south_middle = (round(channel_centre - 30.0, 4), round(channel_centre + 30.0, 4))
    # the fill data pins stand over the outer channels and the east column's north end, where their registers can
    # stand under them; the middle channel is the request stage's, and the fill's valid and id stand there too,
    # since the stage counts the fills owed
    fill_stretches = []
    for column in (0, 2):
        fill_stretches += [round(first_x + column * column_pitch + bank_width, 4),
                           round(first_x + (column + 1) * column_pitch, 4)]
    fill_stretches += [columns_end, core[2]]
    pins = [
        dict(pattern="req0_*", side="left", low=spine_middle, high=spine[1]),
        dict(pattern="req1_*", side="left", low=spine[0], high=spine_middle),
        dict(pattern="ret0_*", side="right", low=middle, high=core[3]),
        dict(pattern="ret1_*", side="right", low=core[1], high=middle),
        dict(pattern="l2_fill_[iv]*", side="top", low=middle_channel[0], high=middle_channel[1]),
        dict(pattern="l2_fill_*", side="top", stretches=fill_stretches),
        dict(pattern="l2_req_*", side="top", low=middle_channel[0], high=middle_channel[1]),
        dict(pattern="*", side="bottom", low=south_middle[0], high=south_middle[1]),
    ]
    return dict(level="tex_l1", die=(0.0, 0.0, width, height), core=core, partitions=partitions, macros=macros,
                pins=pins, spine=spine, channel=round(column_pitch - bank_width, 4), column_pitch=column_pitch,
                east_column=(columns_end, core[2]), halo=HALO)


def bumps(top):
    width = top["die"][2]
    height = top["die"][3]
    # as many columns and rows as keep their pads on the die, so that no cell is more than about half a pitch
    # from a bump of each net (641 um takes 13 columns)
    count_x = int((width - BUMP_PAD) // BUMP_PITCH) + 1
    count_y = int((height - BUMP_PAD) // BUMP_PITCH) + 1
    start_x = round((width - (count_x - 1) * BUMP_PITCH) / 2, 3)
    start_y = round((height - (count_y - 1) * BUMP_PITCH) / 2, 3)
    placed = []
    for column in range(count_x):
        for row in range(count_y):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            placed.append(dict(name=f"B{column}_{row}", net=net, x=round(start_x + column * BUMP_PITCH, 3),
                               y=round(start_y + row * BUMP_PITCH, 3)))
    return placed


def strap_centres(bump, net):
    # each net has a strap every STRAP_PITCH, VDD a quarter pitch below the bump centre and VSS a quarter above
    first = bump - STRAP_PITCH / 4 if net == "VDD" else bump + STRAP_PITCH / 4
    candidates = [first + step * STRAP_PITCH for step in range(-2, 3)]
    return [round(centre, 3) for centre in candidates if abs(centre - bump) <= BUMP_PAD / 2]


def feed_points(bump):
    points = []
    for x in strap_centres(bump["x"], bump["net"]):
        for offset in FEED_OFFSETS:
            points.append(("M9", x, round(bump["y"] + offset, 3)))
    return points


def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(plan, path):
    lines = [f"# written by scripts/floorplan.py for {plan['level']}"]
    lines.append(f"set plan_die {tcl_list(plan['die'])}")
    lines.append(f"set plan_core {tcl_list(plan['core'])}")
    lines.append(f"set plan_halo {plan['halo']}")
    lines.append("set plan_macros {}")
    for macro in plan["macros"]:
        fields = " ".join(f"{key} {value}" for key, value in macro.items())
        lines.append(f"lappend plan_macros {{{fields}}}")
    lines.append("set plan_partitions {}")
    for partition in plan.get("partitions", []):
        fields = " ".join(f"{key} {value}" for key, value in partition.items())
        lines.append(f"lappend plan_partitions {{{fields}}}")
    lines.append("set plan_pins {}")
    for group in plan["pins"]:
        fields = " ".join(f"{key} {tcl_list(value) if isinstance(value, list) else value}" for key, value in group.items())
        lines.append(f"lappend plan_pins {{{fields}}}")
    if "spine" in plan:
        lines.append(f"set plan_spine {tcl_list(plan['spine'])}")
        lines.append(f"set plan_strap_pitch {STRAP_PITCH}")
        lines.append(f"set plan_strap_width {STRAP_WIDTH}")
    path.write_text("\n".join(lines) + "\n")


def write_make(plan, path):
    die = " ".join(str(value) for value in plan["die"])
    core = " ".join(str(value) for value in plan["core"])
    path.write_text(f"# written by scripts/floorplan.py for {plan['level']}\n"
                    f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n")


def write_bumps(placed, path):
    lines = ["# bump plan of tex_l1, written by scripts/floorplan.py",
             f"# {len(placed)} bumps at {BUMP_PITCH} um pitch, {BUMP_PAD} um pads, VDD and VSS in a checkerboard",
             "# bump      net   x_um     y_um"]
    for bump in placed:
        lines.append(f"# {bump['name']:<9} {bump['net']:<5} {bump['x']:<8} {bump['y']}")
    lines.append("")
    lines.append("# feed points on the M9 straps under each pad, and the workload run's peak window")
    lines.append("[power]")
    lines.append('from_ns = "workload_start_ns"')
    lines.append('to_ns = "workload_end_ns"')
    for net in ("VDD", "VSS"):
        points = [point for bump in placed if bump["net"] == net for point in feed_points(bump)]
        body = ",\n  ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        lines.append(f"sources.{net} = [\n  {body},\n]")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="floorplan numbers of tex_l1_bank and tex_l1")
    parser.add_argument("level", choices=["tex_l1_bank", "tex_l1"])
    parser.add_argument("--out", type=pathlib.Path, required=True, help="folder for plan.tcl and plan.mk")
    parser.add_argument("--bumps", type=pathlib.Path, help="bump plan to write (tex_l1)")
    arguments = parser.parse_args()

    bank = partition_plan()
    plan = bank if arguments.level == "tex_l1_bank" else top_plan(bank)
    arguments.out.mkdir(parents=True, exist_ok=True)
    write_tcl(plan, arguments.out / "plan.tcl")
    write_make(plan, arguments.out / "plan.mk")
    if arguments.bumps:
        write_bumps(bumps(plan), arguments.bumps)

    die = plan["die"]
    print(f"{plan['level']}: die {die[2]} x {die[3]} um, core {plan['core']}")


if __name__ == "__main__":
    main()
