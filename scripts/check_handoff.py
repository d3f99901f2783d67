#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from findings import fail, finish, say  # noqa: E402

CORNERS = ("slow", "typical", "fast")
# scan_en and test_mode as constraints/LEVEL.sdc holds them in each mode
MODES = {"func": ("0", "0"), "shift": ("1", "1"), "capture": ("0", "1")}
GDS_HEADER = b"\x00\x06\x00\x02"


def head(path, size=4096):
    with path.open("rb") as stream:
        return stream.read(size)


def contains(path, pattern):
    expression = re.compile(pattern.encode())
    with path.open("rb") as stream:
        for line in stream:
            if expression.search(line):
                return True
    return False


def views(level):
    found = {f"{level}.gds": "GDS", f"{level}.v": "netlist", f"{level}.lef": "abstract"}
    for corner in CORNERS:
        found[f"{level}_{corner}.lib"] = f"Liberty {corner}"
        found[f"{level}_{corner}.spef"] = f"SPEF {corner}"
    for mode in MODES:
        found[f"{level}_{mode}.sdc"] = f"SDC {mode}"
    return found


def inspect(level, path):
    name = path.name
    if name.endswith(".gds"):
        return head(path, 4) == GDS_HEADER or "no GDS header record"
    if name.endswith(".v"):
        return contains(path, rf"^\s*module\s+{re.escape(level)}\b") or f"no module {level}"
    if name.endswith(".lef"):
        return contains(path, rf"^MACRO {re.escape(level)}\s*$") or f"no MACRO {level}"
    if name.endswith(".lib"):
        if not contains(path, rf'^\s*cell \("?{re.escape(level)}"?\)'):
            return f"no cell {level}"
        return contains(path, r"^\s*related_pin\b") or "no timing arc"
    if name.endswith(".spef"):
        if not head(path).startswith(b'*SPEF') or f'*DESIGN "{level}"'.encode() not in head(path):
            return f"no SPEF header of {level}"
        # a SPEF of a database without wires has its header alone
        return contains(path, r"^\*D_NET ") or "no net parasitics"
    if name.endswith(".sdc"):
        mode = name[len(level) + 1:-4]
        if not contains(path, r"^create_clock "):
            return "no clock"
        for port, value in zip(("scan_en", "test_mode"), MODES[mode]):
            if not contains(path, rf"^set_case_analysis {value} \[get_ports \{{?{port}\}}?\]"):
                return f"{port} not held at {value}"
        return True
    return True


def main():
    parser = argparse.ArgumentParser(description="views of each level in a hand-off folder")
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--built-abstract", type=pathlib.Path, help="the partition abstract that the top was built on")
    parser.add_argument("--report", type=pathlib.Path)
    arguments = parser.parse_args()

    say(f"hand-off views in {arguments.folder}, checked by scripts/check_handoff.py")
    say(f"  {'view':<36} {'bytes':>12}  result")
    for level in arguments.levels:
        for name, kind in views(level).items():
            path = arguments.folder / level / name
            if not path.is_file():
                fail(f"{level}/{name} is missing ({kind})")
                continue
            size = path.stat().st_size
            if size == 0:
                fail(f"{level}/{name} is empty ({kind})")
                continue
            result = inspect(level, path)
            say(f"  {level + '/' + name:<36} {size:>12}  {'ok' if result is True else result}")
            if result is not True:
                fail(f"{level}/{name}: {result}")

    # the top's placement and routing saw this abstract, so the delivered one must be the same
    delivered = arguments.folder / "tex_l1_bank" / "tex_l1_bank.lef"
    if arguments.built_abstract and delivered.is_file():
        if not arguments.built_abstract.is_file():
            fail(f"no abstract at {arguments.built_abstract}")
        elif arguments.built_abstract.read_bytes() != delivered.read_bytes():
            fail(f"{delivered} differs from {arguments.built_abstract}, which the top was built on")
        else:
            say(f"  tex_l1_bank.lef is the abstract the top was built on ({arguments.built_abstract})")
    finish("check_handoff", arguments.report)


if __name__ == "__main__":
    main()
