import argparse
import datetime
import hashlib
import pathlib
import re
import subprocess
import sys
import time

import scan_shift_sim as scan

ROOT = scan.ROOT
BENCH = ["rtl/tex_l1_pkg.sv", "tb/tex_l1_tb.sv"]
BENCH_TOP = "tex_l1_tb"
BENCH_DUT = "dut"
PARTITION = "tex_l1_bank"
# the bench's BIST run as the sign-off runs it, with the first clock's period added last
BIST_RUN = ["+test=bist", "+period_ns=1.111"]
STATUS_BITS = 59
MACROS = 58
BUILD_SECONDS = 3 * 3600
RUN_SECONDS = 3600

MACRO_INSTANCE = re.compile(r"^\s*(fakeram_\w+|fakeregfile_\w+|tex_l1_bank)\s+(\\\S+|\w+)\s*\(", re.M)
SCOPE = re.compile(r"\s*(?:\\(\S+)(?:\s+|$)|([A-Za-z_][\w$]*(?:\[\d+\])?)\s*)(?:\.|$)")


# BIST_STATUS bits, in the order of the interface specification, section TAP
def flag_names():
    names = ["done"]
    for bank in range(8):
        names += [f"bank {bank} data SRAM {index}" for index in range(2)]
        names += [f"bank {bank} tag SRAM way {way}" for way in range(4)]
    names += [f"lane {lane} completion table" for lane in range(2)]
    for lane in range(2):
        names += [f"lane {lane} return buffer {index}" for index in range(4)]
    return names


# flag of a macro from its instance path (u_bank3/g_data[1].u_ram.u_macro, or one of the top's)
def flag_of(path):
    found = re.search(r"u_bank(\d)\W+g_data\[(\d)\]\.u_ram\.u_macro", path)
    if found:
        return 1 + 6 * int(found[1]) + int(found[2])
    found = re.search(r"u_bank(\d)\W+g_tag\[(\d)\]\.u_ram\.u_macro", path)
    if found:
        return 3 + 6 * int(found[1]) + int(found[2])
    found = re.search(r"u_lane(\d)\.u_table\.u_macro", path)
    if found:
        return 49 + int(found[1])
    found = re.search(r"u_lane(\d)\.g_buffer\[(\d)\]\.u_buffer\.u_macro", path)
    if found:
        return 51 + 4 * int(found[1]) + int(found[2])
    return None


def instances(netlist):
    return [(master, name.lstrip("\\")) for master, name in MACRO_INSTANCE.findall(netlist.read_text())]


# every macro of the two netlists, by the flag that should report it
def macro_map(top_netlist, partition_netlist):
    partition_macros = [(master, name) for master, name in instances(partition_netlist) if master != PARTITION]
    found = {}
    for master, name in instances(top_netlist):
        inner = [(m, f"{name}/{n}") for m, n in partition_macros] if master == PARTITION else [(master, name)]
        for macro_master, path in inner:
            flag = flag_of(path)
            if flag is None or flag in found:
                raise ValueError(f"{path} ({macro_master}) has no BIST flag of its own")
            found[flag] = (macro_master, path)
    return found


# scopes of a hierarchical name, an escaped name running to the next blank
def scopes(name):
    parts = []
    position = 0
    while position < len(name):
        found = SCOPE.match(name, position)
        if not found or found.end() == position:
            return None
        parts.append(found[1] or found[2])
        position = found.end()
    return parts


# the macro output bit that a case forces, its flag, and the plusarg under which the case acts
def fault_case(path, macros, directions):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", path.read_text(), flags=re.S)
    plusargs = sorted(set(re.findall(r"\$test\$plusargs\s*\(\s*\"([^\"]+)\"\s*\)", text)))
    if len(plusargs) != 1:
        raise ValueError(f"must act under exactly one plusarg, and tests {plusargs or 'none'}")
    targets = sorted({target.strip() for target in re.findall(r"\bforce\s+([^=;]+?)\s*=", text)})
    if not targets:
        raise ValueError("forces no macro output that has a BIST flag")

    # partition macros are named u_bankN/<instance>, the top's by their flat instance name
    forced = set()
    for target in targets:
        parts = scopes(target) or []
        port = re.fullmatch(r"(\w+)(?:\[\d+\])?", parts[-1]) if parts else None
        instance = "/".join(parts[2:-1])
        match = [(flag, master) for flag, (master, name) in macros.items() if name == instance]
        if (parts[:2] != [BENCH_TOP, BENCH_DUT] or not port or not match
                or directions.get(match[0][1], {}).get(port[1]) != "output"):
            raise ValueError(f"forces {target}, which is no output of a macro that has a BIST flag")
        forced.add((match[0][0], match[0][1], instance, parts[-1]))
    if len({flag for flag, _, _, _ in forced}) != 1:
        raise ValueError(f"forces outputs of more than one macro ({', '.join(targets)})")

    flag, _, instance, bit = sorted(forced)[0]
    window = re.search(r"@\s*\(\s*posedge\s+([^)]+?)\s*\)", text)
    window = re.sub(rf"^{BENCH_TOP}\.{BENCH_DUT}\.", "", window[1]) if window else "-"
    return {"path": path, "name": path.stem, "plusarg": plusargs[0], "flag": flag, "macro": instance,
            "bit": bit, "window": window}


def written(path):
    return f"{datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc):%Y-%m-%d %H:%M} UTC"


# the last commit under rtl/ before the netlist's synthesis, or before the netlist itself once a newer synthesis
# of the next build has replaced that file
def rtl_commit(netlist):
    synthesis = netlist.parent / "1_2_yosys.v"
    if synthesis.exists() and synthesis.stat().st_mtime <= netlist.stat().st_mtime:
        basis, stamp = "synthesis", synthesis
    else:
        basis, stamp = "netlist", netlist
    when = datetime.datetime.fromtimestamp(stamp.stat().st_mtime, datetime.timezone.utc)
    commit = subprocess.run(["git", "log", "-1", f"--before={when.isoformat()}", "--format=%h", "--", "rtl"],
                            cwd=ROOT, capture_output=True, text=True).stdout.strip()
    return commit or "unknown", when, f"{basis} at {when:%H:%M} UTC"


# the bench and its package as committed at a revision, by default the commit checked in when the top was synthesized,
# because the working tree may already hold a bench for the next netlist
def bench_sources(revision, top_netlist, work):
    if revision == "worktree":
        return [ROOT / name for name in BENCH], "working tree"
    if revision == "synthesis":
        _, when, _ = rtl_commit(top_netlist)
        revision = subprocess.run(["git", "rev-list", "-1", f"--before={when.isoformat()}", "HEAD"], cwd=ROOT,
                                  capture_output=True, text=True).stdout.strip()
    revision = subprocess.run(["git", "rev-parse", "--short", revision], cwd=ROOT, capture_output=True,
                              text=True).stdout.strip()
    sources = []
    for name in BENCH:
        text = subprocess.run(["git", "show", f"{revision}:{name}"], cwd=ROOT, capture_output=True, text=True)
        if not revision or text.returncode:
            raise RuntimeError(f"git has no {name} at revision '{revision}'")
        sources.append(work / "bench" / pathlib.Path(name).name)
        sources[-1].parent.mkdir(exist_ok=True)
        sources[-1].write_text(text.stdout)
    return sources, revision


# follows the bench's TAP from its pins and prints every BIST_STATUS read as shifted out of tdo
MONITOR = """`timescale 1ns/1ps
module bist_status_monitor (input wire tck, input wire tms, input wire tdi, input wire tdo, input wire trst_n);
  localparam logic [3:0] RESET = 0, IDLE = 1, SELECT_DR = 2, CAPTURE_DR = 3, SHIFT_DR = 4, EXIT1_DR = 5,
                         PAUSE_DR = 6, EXIT2_DR = 7, UPDATE_DR = 8, SELECT_IR = 9, CAPTURE_IR = 10, SHIFT_IR = 11,
                         EXIT1_IR = 12, PAUSE_IR = 13, EXIT2_IR = 14, UPDATE_IR = 15;
  localparam logic [3:0] IDCODE = 4'b0001, BIST_STATUS = 4'b1001;
  logic [3:0] state = RESET;
  logic [3:0] next;
  logic [3:0] shifted = '0;
  logic [3:0] instruction = IDCODE;
  logic [63:0] data = '0;
  int count = 0;

  always_comb
    case (state)
      RESET: next = tms ? RESET : IDLE;
      IDLE, UPDATE_DR, UPDATE_IR: next = tms ? SELECT_DR : IDLE;
      SELECT_DR: next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR, SHIFT_DR, EXIT2_DR: next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR, PAUSE_DR: next = tms ? UPDATE_DR : PAUSE_DR;
      SELECT_IR: next = tms ? RESET : CAPTURE_IR;
      CAPTURE_IR, SHIFT_IR, EXIT2_IR: next = tms ? EXIT1_IR : SHIFT_IR;
      default: next = tms ? UPDATE_IR : PAUSE_IR;
    endcase

  always @(posedge tck or negedge trst_n)
    if (!trst_n) begin
      state <= RESET;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_DR)
        count = 0;
      if (state == SHIFT_DR && count < 64) begin
        data[count] = tdo;
        count++;
      end
      if (state == SHIFT_IR)
        shifted = {tdi, shifted[3:1]};
      if (next == UPDATE_IR)
        instruction <= shifted;
      else if (next == RESET)
        instruction <= IDCODE;
      if (next == UPDATE_DR && instruction == BIST_STATUS)
        $display("BIST_STATUS at %0d ns: %0d bits %b", $time, count, data);
      state <= next;
    end
endmodule

bind tex_l1_tb bist_status_monitor bist_status_monitor(.tck(tck), .tms(tms), .tdi(tdi), .tdo(tdo), .trst_n(trst_n));
"""

# one copy of the partition's code serves all eight instances, which keeps the C++ to a size that compiles
CONFIGURATION = f"""`verilator_config
no_inline -module "{PARTITION}"
"""


def run(command, log, seconds, cwd):
    started = time.monotonic()
    with open(log, "w") as output:
        output.write("$ " + " ".join(str(word) for word in command) + "\n")
        output.flush()
        try:
            result = subprocess.run([str(word) for word in command], stdout=output, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=seconds)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "time-out"
    return status, time.monotonic() - started


def build(sources, work, threads):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-assign", "unique", "--x-initial", "unique", "--top-module", BENCH_TOP,
               "--Mdir", work / "obj", "-j", threads, "--output-groups", threads * 4, "-CFLAGS", "-O2",
               "-o", "bench"] + sources

    # a bench built from the same sources and command is run again as it is
    digest = hashlib.sha256(" ".join(str(word) for word in command).encode())
    for source in sources:
        digest.update(pathlib.Path(source).read_bytes())
    stamp = work / "obj" / "bench.sha256"
    if (work / "obj" / "bench").exists() and stamp.exists() and stamp.read_text().split()[0] == digest.hexdigest():
        return 0, float(stamp.read_text().split()[1]), True
    stamp.unlink(missing_ok=True)
    status, seconds = run(command, work / "build.log", BUILD_SECONDS, ROOT)
    if status == 0:
        stamp.write_text(f"{digest.hexdigest()} {seconds:.0f}\n")
    return status, seconds, False


# the status reads of one run, and the bench's verdict
def simulate(work, name, plusargs, seed):
    log = work / f"{name}.log"
    command = [work / "obj" / "bench"] + BIST_RUN + plusargs + ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    status, seconds = run(command, log, RUN_SECONDS, ROOT)
    text = log.read_text()
    reads = []
    for found in re.finditer(r"^BIST_STATUS at (\d+) ns: (\d+) bits ([01]{64})$", text, re.M):
        bits = found[3][::-1]
        reads.append({"time": int(found[1]), "length": int(found[2]), "bits": bits[:STATUS_BITS]})
    failures = re.findall(r"^BENCH FAIL .*$", text, re.M)
    passed = status == 0 and not failures and "%Error" not in text and re.search(r"^BENCH PASS$", text, re.M)
    return {"status": status, "seconds": seconds, "reads": reads, "failures": failures, "passed": bool(passed),
            "log": log}


def complete_read(result):
    return next((read for read in result["reads"] if read["length"] == STATUS_BITS and read["bits"][0] == "1"), None)


def flagged(read):
    return [index for index in range(1, STATUS_BITS) if read["bits"][index] == "1"]


def status_hex(read):
    return f"{int(read['bits'][::-1], 2):015x}"


def record(path, context):
    names = flag_names()
    clean, cases = context["clean"], context["cases"]
    clean_read = complete_read(clean)
    done_reads = [read for read in clean["reads"] if read["length"] == STATUS_BITS and read["bits"][0] == "1"]
    done_times = [f"{read['time']:,} ns" for read in done_reads]
    quiet = not any("1" in read["bits"] for read in clean["reads"] if read not in done_reads)
    lines = ["=================================",
             "BIST on the final netlist (gates)",
             "=================================",
             "",
             "The bench's BIST run (``+test=bist``, as the sign-off runs it) was simulated on the final netlist of "
             f"``tex_l1`` with the final netlist of ``{PARTITION}`` in each of its eight partitions. The done flag "
             "and the fail flags were taken from ``tdo`` at every BIST_STATUS scan of the bench, by a monitor bound "
             "into the bench that follows the TAP from its pins.",
             "",
             ".. list-table::",
             "   :header-rows: 1",
             "   :widths: 20 80",
             "",
             "   * - input",
             "     - value"]
    for item, value in context["inputs"]:
        lines += [f"   * - {item}", f"     - {value}"]
    lines += ["",
              "Cells of every threshold flavour are simulated with the kit's RVT Verilog models of the combinational "
              "and physical cells. Flip-flops and clock gates have the functions of the scan shift simulation's "
              "models without their delay, because the kit's own sequential models let a flop behind a deeper "
              "clock buffer take its neighbour's new value in Verilator. The fakeram models are the kit's with the "
              "write corrected as in the scan shift simulation, and the register files use the project's models. "
              "Memories and registers start at random values.",
              "",
              "Results",
              "=======",
              "",
              ".. list-table::",
              "   :header-rows: 1",
              "   :widths: 16 12 12 24 36",
              "",
              "   * - run",
              "     - wall time",
              "     - bench",
              "     - BIST_STATUS, first read with done set",
              "     - fail flags set"]
    runs = [("fault-free", clean)] + [(f"stuck bit, flag {case['flag']}", case["result"]) for case in cases]
    for label, result in runs:
        read = complete_read(result)
        bench = "PASS" if result["passed"] else ("FAIL" if result["failures"] else f"status {result['status']}")
        value = f"``{status_hex(read)}``" if read else "no complete read"
        flags = ", ".join(f"{index} ({names[index]})" for index in flagged(read)) if read else "-"
        lines += [f"   * - {label}", f"     - {result['seconds']:.0f} s", f"     - {bench}", f"     - {value}",
                  f"     - {flags or 'none'}"]
    lines += ["",
              f"The bench took {context['build_seconds']:.0f} s to build. The fault-free run read BIST_STATUS "
              f"{len(clean['reads'])} times, {len(done_reads)} of them with done set (at "
              f"{' and '.join(done_times)}). The {len(clean['reads']) - len(done_reads)} reads with done clear "
              f"{'had no flag set' if quiet else 'had flags set'}.",
              "",
              "Fail flags of the fault-free run's first complete read, by macro:",
              ""]
    bits = clean_read["bits"] if clean_read else "?" * STATUS_BITS
    rule = "====  ======  ======  =====  =====  =====  ====="
    lines += [rule, "bank  data 0  data 1  tag 0  tag 1  tag 2  tag 3", rule]
    for bank in range(8):
        row = [bits[1 + 6 * bank + index] for index in range(6)]
        lines.append(f"{bank:<4}  {row[0]:<6}  {row[1]:<6}  {row[2]:<5}  {row[3]:<5}  {row[4]:<5}  {row[5]}")
    lines += [rule, "",
              f"The lane completion tables (bits 49 and 50) read {bits[49]} {bits[50]}, lane 0's return buffers "
              f"(bits 51 to 54) {' '.join(bits[51:55])}, and lane 1's (bits 55 to 58) {' '.join(bits[55:59])}.",
              "",
              "Each stuck-bit run adds one case to the bench. The case holds one output bit of its macro at 1 "
              "while the signal in the table is high, and acts only under its own plusarg. All runs share one "
              "build.",
              "",
              ".. list-table::",
              "   :header-rows: 1",
              "   :widths: 22 22 26 14 16",
              "",
              "   * - case",
              "     - plusarg",
              "     - bit held at 1",
              "     - held while",
              "     - flag"]
    for case in cases:
        lines += [f"   * - ``{case['path']}``", f"     - ``+{case['plusarg']}``",
                  f"     - ``{case['bit']}`` of ``{case['macro']}``", f"     - ``{case['window']}``",
                  f"     - {case['flag']} ({names[case['flag']]})"]
    lines.append("")
    if any("/" not in case["macro"] for case in cases):
        lines += ["A case at the top takes its window from a partition's ``bist_run``, because one edge sets and "
                  "clears the run of every engine, and the flat netlist keeps no port for the top's own.",
                  ""]
    lines += ["The bench's first failure in each stuck-bit run:",
              "",
              "::",
              ""]
    for case in cases:
        lines += [f"   {case['name']}: {line}" for line in case["result"]["failures"][:1] or ["(no BENCH FAIL line)"]]
    lines += ["", "Verdict of ``scripts/bist_gatesim.py``:", "", "::", ""]
    lines += [f"   {line}" for line in context["verdict"]]
    lines += ["", f"This record is written by ``scripts/bist_gatesim.py`` (``make bist-gatesim``), last on "
                  f"{context['date']}."]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="the bench's BIST run on the final netlists, fault-free and once "
                                                 "with each stuck-bit case")
    parser.add_argument("--top-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--partition-netlist", required=True, type=pathlib.Path)
    parser.add_argument("--fault", required=True, type=pathlib.Path, action="append",
                        help="module that forces one macro's output under its own plusarg, once for each fault run")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--record", type=pathlib.Path)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bench-revision", default="synthesis",
                        help="git revision of the bench, 'synthesis' for the commit at the top's synthesis, or 'worktree'")
    arguments = parser.parse_args()

    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    verdict = []

    def fail(text):
        verdict.append(f"FAIL {text}")

    # inputs
    for path in [arguments.top_netlist, arguments.partition_netlist] + arguments.fault:
        if not path.exists():
            print(f"BIST GATESIM FAIL: {path} does not exist")
            return 1
    macros = macro_map(arguments.top_netlist, arguments.partition_netlist)
    missing = [index for index in range(1, STATUS_BITS) if index not in macros]
    if len(macros) != MACROS or missing:
        fail(f"{len(macros)} macros in the netlists, no macro for flags {missing}")

    # fault cases
    directions = scan.model_directions(scan.MACRO_MODELS)
    cases = []
    for path in arguments.fault:
        try:
            cases.append(fault_case(path, macros, directions))
        except ValueError as error:
            print(f"BIST GATESIM FAIL: {path} {error}")
            return 1

    # $test$plusargs matches by prefix, so a plusarg that begins another case's would enable both in one run
    for case in cases:
        for other in cases:
            if other is not case and other["plusarg"].startswith(case["plusarg"]):
                print(f"BIST GATESIM FAIL: {case['path']} acts under +{case['plusarg']}, which the run of "
                      f"{other['path']} (+{other['plusarg']}) also enables")
                return 1

    # simulation sources
    top_copy = work / "tex_l1_sim.v"
    partition_copy = work / f"{PARTITION}_sim.v"
    scan.simulation_copy(arguments.top_netlist, top_copy)
    scan.simulation_copy(arguments.partition_netlist, partition_copy)
    sequential = work / "sequential_cells.v"
    scan.write_sequential_models(sequential, delay=False)
    monitor = work / "bist_status_monitor.sv"
    monitor.write_text(MONITOR)
    configuration = work / "partition.vlt"
    configuration.write_text(CONFIGURATION)
    bench, bench_revision = bench_sources(arguments.bench_revision, arguments.top_netlist, work)
    sources = ([configuration] + bench + [top_copy, partition_copy, sequential] + scan.CELL_MODELS +
               scan.PHYSICAL_MODELS + scan.macro_models(work) + [monitor] +
               [case["path"].resolve() for case in cases])

    # one build serves every run, each stuck bit being applied only with its own plusarg
    status, build_seconds, reused = build(sources, work, arguments.threads)
    if status != 0 or not (work / "obj" / "bench").exists():
        print(f"BIST GATESIM FAIL: verilator ended with {status}, see {work / 'build.log'}")
        return 1
    print(f"bench built in {build_seconds:.0f} s" + (" before, and up to date" if reused else ""))
    clean = simulate(work, "fault_free", [], arguments.seed)
    for case in cases:
        case["result"] = simulate(work, case["name"], [f"+{case['plusarg']}"], arguments.seed)
    names = flag_names()

    # fault-free: bench passes, done set, no flag
    clean_read = complete_read(clean)
    if not clean["passed"]:
        fail(f"fault-free run: bench did not pass ({clean['status']}), {clean['failures'][:1] or clean['log']}")
    if clean_read is None:
        fail("fault-free run: no BIST_STATUS read with done set")
    for read in clean["reads"]:
        if read["length"] == STATUS_BITS and flagged(read):
            fail(f"fault-free run: BIST_STATUS at {read['time']} ns flags "
                 f"{', '.join(f'{index} {names[index]}' for index in flagged(read))}")

    # stuck bits: the done read flags exactly the forced macro, and no read flags another
    for case in cases:
        result, expected, label = case["result"], case["flag"], f"{case['name']} run"
        read = complete_read(result)
        if read is None:
            fail(f"{label}: no BIST_STATUS read with done set")
        elif flagged(read) != [expected]:
            fail(f"{label}: BIST_STATUS flags {flagged(read) or 'nothing'}, "
                 f"the case forces flag {expected} ({names[expected]})")
        else:
            verdict.append(f"{label}: BIST_STATUS {status_hex(read)} flags {expected} ({names[expected]}) "
                           f"alone, as the case expects")
        for other in result["reads"]:
            others = [index for index in flagged(other) if index != expected]
            if other is not read and other["length"] == STATUS_BITS and others:
                fail(f"{label}: BIST_STATUS at {other['time']} ns flags "
                     f"{', '.join(f'{index} {names[index]}' for index in others)}")
        if result["passed"]:
            fail(f"{label}: the bench passed")
    if clean_read and not any(line.startswith("FAIL fault-free") for line in verdict):
        verdict.insert(0, f"fault-free run: bench PASS, BIST_STATUS {status_hex(clean_read)}, done and no fail flag")
    verdict.append("BIST GATESIM FAIL" if any(line.startswith("FAIL") for line in verdict) else "BIST GATESIM PASS")

    if arguments.record:
        commit, _, basis = rtl_commit(arguments.top_netlist)
        partition_commit, _, partition_basis = rtl_commit(arguments.partition_netlist)
        fakerams = sum(1 for master, _ in macros.values() if master.startswith("fakeram"))
        version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
        inputs = [("top netlist", f"``{arguments.top_netlist}``, written {written(arguments.top_netlist)}"),
                  ("partition netlist", f"``{arguments.partition_netlist}``, written "
                                        f"{written(arguments.partition_netlist)}"),
                  ("RTL", f"top {commit} (last commit under ``rtl/`` before its {basis}) and partition "
                          f"{partition_commit} (before its {partition_basis})"),
                  ("macros", f"{len(macros)}, of which {fakerams} fakeram in the partitions and "
                             f"{len(macros) - fakerams} register files at the top"),
                  ("simulator", f"{version}, C++ at -O2, one thread"),
                  ("bench", f"``tb/tex_l1_tb.sv`` and ``rtl/tex_l1_pkg.sv`` at {bench_revision}"),
                  ("plusargs", " ".join(BIST_RUN) + f", random start with seed {arguments.seed}")]
        record(arguments.record, {"date": f"{datetime.date.today():%Y-%m-%d}", "inputs": inputs, "clean": clean,
                                  "cases": cases, "build_seconds": build_seconds, "verdict": verdict})

    for result in [clean] + [case["result"] for case in cases]:
        read = complete_read(result)
        print(f"{result['log'].stem}: {result['seconds']:.0f} s, bench "
              f"{'PASS' if result['passed'] else 'FAIL'}, BIST_STATUS {status_hex(read) if read else 'not read'}")
    for case in cases:
        for line in case["result"]["failures"][:1]:
            print(f"{case['name']} run, bench: {line}")
    print("\n".join(verdict))
    return 1 if verdict[-1].endswith("FAIL") else 0


if __name__ == "__main__":
    sys.exit(main())
