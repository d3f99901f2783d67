import argparse
import pathlib
import re
import shutil
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_sim  # noqa: E402

ROOT = scan_shift_sim.ROOT
TESTBENCH = ROOT / "tb" / "four_state" / "tex_l1_four_state_tb.sv"
TOP = "tex_l1_four_state_tb"
SUMMARY = re.compile(r"^four-state: (control|field|data)\s+(\S+)\s+(\d+) samples\s+(\d+) unknown, first at ([\d.]+) ns")


def sources(work, patch):
    package = ROOT / "rtl" / "tex_l1_pkg.sv"
    design = [package] + [path for path in sorted((ROOT / "rtl").glob("*.sv")) if path != package]

    # a case patches a copy of one module, which then stands in for the original
    if patch:
        target = re.search(r"^\+\+\+ (?:b/)?(\S+)", patch.read_text(), re.M)
        if not target or (ROOT / target[1]) not in design:
            raise RuntimeError(f"{patch} patches no file of rtl/")
        copy = work / pathlib.Path(target[1]).name
        shutil.copy(ROOT / target[1], copy)
        result = subprocess.run(["patch", "--quiet", str(copy), str(patch)], capture_output=True, text=True)
        if result.returncode:
            raise RuntimeError(f"{patch} does not apply to {target[1]}: {result.stdout}{result.stderr}")
        design = [copy if path == ROOT / target[1] else path for path in design]

    cells = work / "cells.v"
    scan_shift_sim.write_sequential_models(cells)
    models = sorted((ROOT / "rtl" / "models").glob("*.v"))
    models = [model for model in scan_shift_sim.macro_models(work) if model not in models] + models
    return design + models + [cells, TESTBENCH]


def main():
    parser = argparse.ArgumentParser(description="four-state simulation of the top RTL from power-up")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--patch", type=pathlib.Path, help="a change to one module of rtl/, simulated on a copy")
    parser.add_argument("--expect", help="with --patch, the output that the check must find unknown")
    arguments = parser.parse_args()

    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    image = work / "four_state.vvp"
    log = work / "four_state.log"
    files = sources(work, arguments.patch.resolve() if arguments.patch else None)
    with open(log, "w") as output:
        compile_step = ["iverilog", "-g2012", "-s", TOP, "-o", str(image)] + [str(path) for path in files]
        output.write("$ " + " ".join(compile_step) + "\n")
        output.flush()
        if subprocess.run(compile_step, stdout=output, stderr=subprocess.STDOUT).returncode:
            print(f"FOUR STATE FAIL: iverilog could not build the testbench, see {log}")
            return 1
        run_step = ["vvp", "-n", str(image)]
        output.write("$ " + " ".join(run_step) + "\n")
        output.flush()

        # assertions on unknown values fail on every cycle, so they are counted rather than logged
        assertions = 0
        with subprocess.Popen(run_step, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                              cwd=work) as simulation:
            for line in simulation.stdout:
                if line.startswith("ERROR:"):
                    assertions += 1
                elif not line.startswith("       Time:"):
                    output.write(line)

    # summary lines of the testbench
    lines = log.read_text().splitlines()
    rows = [found.groups() for found in map(SUMMARY.match, lines) if found]
    report = ["icarus, every flop unknown at power-up, then rst_n with cold_rst_n, hresetn and trst_n as the interface "
              "specifies"]
    if arguments.patch:
        report.append(f"rtl changed by {arguments.patch}")
    report += [line.replace("four-state: ", "") for line in lines
               if line.startswith("four-state:") and not SUMMARY.match(line)]
    report.append(f"{assertions} failed assertions in the RTL")
    report.append("")
    report.append(f"{'kind':<8} {'output':<24} {'samples':>7} {'unknown':>7} {'first unknown':>14}")
    failures = []
    flagged = set()
    for kind, name, samples, unknown, first in rows:
        samples = int(samples)
        unknown = int(unknown)
        report.append(f"{kind:<8} {name:<24} {samples:>7} {unknown:>7} "
                      f"{(first + ' ns') if unknown else '-':>14}")
        if kind == "data":
            continue
        if unknown:
            flagged.update(name.split(","))
            failures.append(f"{name} is unknown in {unknown} of {samples} samples after its reset, "
                            f"first at {first} ns")
        elif kind == "control" and samples == 0:
            failures.append(f"{name} was never sampled")
    if len(rows) != 14:
        failures.append(f"the testbench did not finish, see {log}")
    report.append("")
    report += [f"FAIL {failure}" for failure in failures]
    report.append("FOUR STATE FAIL" if failures else "FOUR STATE PASS")
    text = "\n".join(report) + "\n"
    (work / "four_state.rpt").write_text(text)
    print(text, end="")

    # a case must be caught on the output it spoils
    if arguments.expect:
        if arguments.expect not in flagged:
            print(f"the check missed {arguments.expect}, which {arguments.patch} leaves unknown")
            return 1
        print(f"the check caught {arguments.expect}, as {arguments.patch} requires")
        return 0
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
