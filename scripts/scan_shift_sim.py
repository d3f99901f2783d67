import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PLATFORM = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_MODELS = [PLATFORM / "verilog" / "stdcell" / f"asap7sc7p5t_{group}.v" for group in
               ("AO_RVT_TT_201020", "INVBUF_RVT_TT_201020", "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020")]
SEQUENTIAL_MODELS = PLATFORM / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"
PHYSICAL_MODELS = [PLATFORM / "verilog" / "stdcell" / "empty.v"]
KIT_MACRO_MODELS = [PLATFORM / "verilog" / "fakeram_256x128.v", PLATFORM / "verilog" / "fakeram_32x46.v"]
MACRO_MODELS = KIT_MACRO_MODELS + [ROOT / "rtl" / "models" / "fakeregfile_128x64.v",
                                   ROOT / "rtl" / "models" / "fakeregfile_64x64.v"]
CHAINS = {"tex_l1_bank": 4, "tex_l1": 17}
PARTITION = "tex_l1_bank"
# shift mode runs every clock from its own pin with one waveform
CLOCKS = ("clk", "hclk", "tck")
# inputs that the shift mode leaves free; they toggle at random to show that no value of them disturbs the shift
FREE_INPUTS = ("rst_n", "cold_rst_n", "hresetn", "trst_n")
# cycles of pattern seen at scan_out after the chain is full
MATCH_CYCLES = 256

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bB][01xXzZ_]+)|(\d+)|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)


# netlist as written by openroad
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = {}
        self.aliases = {}

    def bits(self, name):
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    for escaped, word, constant, number, comment, mark in TOKEN.findall(text):
        if comment:
            continue
        if escaped:
            tokens.append(("id", escaped))
        elif word:
            tokens.append(("id", word))
        elif constant:
            tokens.append(("const", constant))
        elif number:
            tokens.append(("number", number))
        else:
            tokens.append(("mark", mark))
    return tokens


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, text=None):
        token = self.peek()
        if text is not None and token[1] != text:
            raise ValueError(f"netlist: expected '{text}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token[1]

    def range(self):
        if self.peek() != ("mark", "["):
            return None
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == ("mark", "{"):
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ("mark", ","):
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, text = self.peek()
        self.take()
        if kind == "const":
            width, value = text.split("'")
            value = value[1:].replace("_", "")
            return [f"1'b{digit}" for digit in value.rjust(int(width), "0")]
        if self.peek() == ("mark", "["):
            self.take("[")
            index = int(self.take())
            self.take("]")
            return [f"{text}[{index}]"]
        return module.bits(text)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ("mark", ")"):
            module.ports.append(self.take())
            if self.peek() == ("mark", ","):
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire"):
                width = self.range()
                while True:
                    name = self.take()
                    if width:
                        module.width[name] = width
                    if word != "wire":
                        module.direction[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                for left, right in zip(target, source):
                    module.aliases[left] = right
            else:
                name = self.take()
                pins = {}
                self.take("(")
                while self.peek() != ("mark", ")"):
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    pins[pin] = [] if self.peek() == ("mark", ")") else self.expression(module)
                    self.take(")")
                    if self.peek() == ("mark", ","):
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances[name] = (word, pins)


def read_netlist(path):
    return Parser(pathlib.Path(path).read_text()).modules()


def model_directions(paths):
    directions = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for name, body in re.findall(r"^\s*module\s+(\w+)(.*?)endmodule", text, re.S | re.M):
            pins = directions.setdefault(name, {})
            for found in re.finditer(r"\b(input|output|inout)\b([^;)]*?)(?=\b(?:input|output|inout)\b|[;)])", body):
                names = re.sub(r"\[[^\]]*\]", " ", found[2])
                for pin in re.findall(r"[A-Za-z_]\w*", names):
                    if pin not in ("reg", "wire", "logic", "signed"):
                        pins[pin] = found[1]
    return directions


def model_name(master):
    return re.sub(r"_ASAP7_75t_(?:L|SL|R)$", "_ASAP7_75t_R", master)


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def kind_of(master):
    base = base_name(master)
    if base.startswith("SDF"):
        return "scan"
    if base.startswith(("DFF", "DHL", "DLL")):
        return "flop"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if master == PARTITION:
        return "partition"
    return "logic"


# connectivity of one level, with the partition's own chains where it is instantiated
class Level:
    def __init__(self, module, directions, partition=None):
        self.module = module
        self.partition = partition
        self.sinks = {}
        self.driver = {}
        self.pin_net = {}
        self.masters = {}
        for name, (master, pins) in module.instances.items():
            self.masters[name] = master
            if master == PARTITION:
                port_bits = {port: partition.module.bits(port) for port in partition.module.ports}
                pin_directions = partition.module.direction
            else:
                if model_name(master) not in directions:
                    raise ValueError(f"no simulation model for cell {master} ({name})")
                port_bits = {}
                pin_directions = directions[model_name(master)]
            for pin, nets in pins.items():
                names = port_bits.get(pin, [pin] if len(nets) < 2 else
                                      [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)])
                if len(names) != len(nets) and nets:
                    raise ValueError(f"{name} pin {pin} has {len(nets)} nets for {len(names)} bits")
                direction = pin_directions.get(pin)
                for bit, net in zip(names, nets):
                    net = self.resolve(net)
                    self.pin_net[(name, bit)] = net
                    if direction == "output":
                        self.driver[net] = (name, bit)
                    else:
                        self.sinks.setdefault(net, []).append((name, bit))
        self.inputs = {self.resolve(bit): bit for port in module.ports if module.direction[port] == "input"
                       for bit in module.bits(port)}
        self.outputs = {}
        for port in module.ports:
            if module.direction[port] == "output":
                for bit in module.bits(port):
                    self.outputs.setdefault(self.resolve(bit), []).append(bit)

    def resolve(self, net):
        seen = 0
        while net in self.module.aliases and seen < 64:
            net = self.module.aliases[net]
            seen += 1
        return net

    def kind(self, instance):
        return kind_of(self.masters[instance])

    def steps(self, net, inverted=0, depth=0):
        found = []
        for bit in self.outputs.get(net, []):
            if bit.startswith("scan_out["):
                found.append(("port", bit, inverted))
        for instance, pin in self.sinks.get(net, []):
            kind = self.kind(instance)
            if kind == "scan" and pin == "SI":
                found.append(("flop", instance, inverted))
            elif kind == "partition" and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), inverted))
            elif kind in ("buffer", "inverter") and pin == "A" and depth < 64:
                output = self.pin_net.get((instance, "Y"))
                if output is not None:
                    found += self.steps(output, inverted ^ (kind == "inverter"), depth + 1)
        return found

    def root(self, net, inverted=0):
        for _ in range(64):
            if net in self.inputs:
                return self.inputs[net], inverted
            if net not in self.driver:
                return f"undriven net {net}", inverted
            instance, pin = self.driver[net]
            kind = self.kind(instance)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.pin_net.get((instance, "A"))
            elif kind == "gate":
                net = self.pin_net.get((instance, "CLK"))
            else:
                return f"{instance}/{pin}", inverted
        return f"loop at {net}", inverted

    def trace(self, scan_in):
        chain = {"scan_in": scan_in, "flops": [], "inversions": 0, "end": None, "error": None}
        net = self.resolve(scan_in)
        visited = set()
        while True:
            steps = self.steps(net)
            if len(steps) != 1:
                last = chain["flops"][-1] if chain["flops"] else scan_in
                targets = ", ".join(str(step[1]) for step in steps[:4])
                chain["error"] = (f"after {last} the chain reaches {len(steps)} scan inputs" +
                                  (f" ({targets})" if targets else ""))
                return chain
            kind, target, inverted = steps[0]
            chain["inversions"] += inverted
            if kind == "port":
                chain["end"] = target
                return chain
            if kind == "flop":
                if target in visited:
                    chain["error"] = f"the chain loops at {target}"
                    return chain
                visited.add(target)
                chain["flops"].append(target)
                chain["inversions"] += 1
                net = self.pin_net.get((target, "QN"))
            else:
                instance, pin = target
                inner = self.partition.chains.get(pin)
                if inner is None or inner["error"]:
                    chain["error"] = f"{instance} has no whole chain from {pin}"
                    return chain
                if instance + pin in visited:
                    chain["error"] = f"the chain passes {instance} {pin} twice"
                    return chain
                visited.add(instance + pin)
                chain["flops"] += [f"{instance}/{flop}" for flop in inner["flops"]]
                chain["inversions"] += inner["inversions"]
                net = self.pin_net.get((instance, inner["end"]))
            if net is None:
                chain["error"] = f"{chain['flops'][-1]} drives no net"
                return chain

    def clock_of(self, flop):
        if "/" not in flop:
            return self.root(self.pin_net.get((flop, "CLK")))[0]
        instance, inner = flop.split("/", 1)
        port = self.partition.clock_of(inner)
        if not re.fullmatch(r"[\w\[\]]+", port):
            return f"{instance}/{port}"
        return self.root(self.pin_net.get((instance, port)))[0]

    def enable_of(self, flop):
        if "/" not in flop:
            return self.root(self.pin_net.get((flop, "SE")))
        instance, inner = flop.split("/", 1)
        port, inverted = self.partition.enable_of(inner)
        if not re.fullmatch(r"[\w\[\]]+", port):
            return f"{instance}/{port}", inverted
        outer, outer_inverted = self.root(self.pin_net.get((instance, port)))
        return outer, inverted ^ outer_inverted

    def trace_all(self, count):
        self.chains = {}
        for index in range(count):
            self.chains[f"scan_in[{index}]"] = self.trace(f"scan_in[{index}]")
        return self.chains


def synchronizer_instances():
    names = set()
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        text = path.read_text()
        for found in re.finditer(r"\btex_l1_(?:reset_)?sync\b\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(", text):
            names.add(found[1])
    return names


# The kit's flops change their outputs in the same time step as the clock, so a flop behind a clock gate or a
# clock buffer would take its neighbour's new value in a zero-delay simulation. These models keep the kit's
# functions and give every flop and latch a clock-to-output delay to avoid that race.
SEQUENTIAL_BEHAVIOUR = {
    "DFFASRHQN": ("QN", "D RESETN SETN CLK",
                  "  always @(posedge CLK or negedge RESETN or negedge SETN)\n"
                  "    if (!RESETN) QN <= #{delay} 1'b1;\n"
                  "    else if (!SETN) QN <= #{delay} 1'b0;\n"
                  "    else QN <= #{delay} ~D;\n"),
    "DFFHQN": ("QN", "D CLK", "  always @(posedge CLK) QN <= #{delay} ~D;\n"),
    "DFFHQ": ("Q", "D CLK", "  always @(posedge CLK) Q <= #{delay} D;\n"),
    "DFFLQN": ("QN", "D CLK", "  always @(negedge CLK) QN <= #{delay} ~D;\n"),
    "DFFLQ": ("Q", "D CLK", "  always @(negedge CLK) Q <= #{delay} D;\n"),
    "DHL": ("Q", "D CLK", "  always @(CLK or D) if (CLK) Q <= #{delay} D;\n"),
    "DLL": ("Q", "D CLK", "  always @(CLK or D) if (!CLK) Q <= #{delay} D;\n"),
    "SDFH": ("QN", "D SE SI CLK", "  always @(posedge CLK) QN <= #{delay} ~(SE ? SI : D);\n"),
    "SDFL": ("QN", "D SE SI CLK", "  always @(negedge CLK) QN <= #{delay} ~(SE ? SI : D);\n"),
}
CLOCK_TO_OUTPUT = 0.05


# without the delay, for Verilator, which settles the clock tree before any flop updates
def write_sequential_models(path, delay=True):
    lines = ["`timescale 1ns/10ps" if delay else "`timescale 1ns/1ps"]
    for name in re.findall(r"^module\s+(\w+)", SEQUENTIAL_MODELS.read_text(), re.M):
        family = re.match(r"([A-Z]+)x", name)[1]
        if family == "ICG":
            lines.append(f"module {name} (output GCLK, input ENA, input SE, input CLK);\n"
                         "  reg enable;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule")
            continue
        output, inputs, body = SEQUENTIAL_BEHAVIOUR[family]
        ports = ", ".join([f"output reg {output}"] + [f"input {pin}" for pin in inputs.split()])
        body = body.format(delay=CLOCK_TO_OUTPUT) if delay else body.replace("#{delay} ", "")
        lines.append(f"module {name} ({ports});\n{body}endmodule")
    path.write_text("\n".join(lines) + "\n")


# Icarus rejects the timing placeholders of the kit's macro models, and their warnings on unknown addresses
# would fill the log while the logic is unknown, so both are removed. The models also OR a write into the old
# word, which keeps a word unknown after its first write, so the copy writes the word as the macro does.
def macro_models(work):
    models = []
    for model in MACRO_MODELS:
        if model in KIT_MACRO_MODELS:
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", model.read_text(), flags=re.S)
            text = re.sub(r"\$display\s*\(.*?\);", ";", text, flags=re.S)
            text, writes = re.subn(r"<=\s*\(wd_in\)\s*\|\s*\(mem\[addr_in\]\)", "<= wd_in", text)
            if writes != 1:
                raise RuntimeError(f"{model} no longer has the write that the simulation copy corrects")
            models.append(work / model.name)
            models[-1].write_text(text)
        else:
            models.append(model)
    return models


# database to netlist
def write_netlist(odb, netlist, edit, work):
    script = work / f"write_{netlist.stem}.tcl"
    lines = [f"read_db {odb}"]
    if edit:
        lines.append(f"source {edit}")
    lines.append(f"write_verilog {netlist}")
    script.write_text("\n".join(lines) + "\n")
    log = work / f"write_{netlist.stem}.log"
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], stdout=output,
                                stderr=subprocess.STDOUT)
    if result.returncode or not netlist.exists():
        raise RuntimeError(f"openroad could not write {netlist} from {odb}, see {log}")


# the kit's behavioural models exist for the RVT cells only, and every flavour has the same function
def simulation_copy(netlist, copy):
    text = pathlib.Path(netlist).read_text()
    copy.write_text(re.sub(r"_ASAP7_75t_(?:L|SL|R)\b", "_ASAP7_75t_R", text))


def write_testbench(module, path, pattern_file, log_file, cycles):
    scan_width = len(module.bits("scan_in"))
    free = [port for port in FREE_INPUTS if port in module.direction]
    clocks = [port for port in CLOCKS if port in module.direction]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for port in module.ports:
        width = module.width.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if module.direction[port] == "input":
            lines.append(f"  reg {declared}{port} = '0;")
        else:
            lines.append(f"  wire {declared}{port};")
    lines.append(f"  reg [{scan_width + len(free) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("  integer log;")
    lines.append("")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    lines.append(f"  {module.name} dut (\n{connections}\n  );")
    lines.append("")
    lines.append("  initial begin")
    lines.append(f"    $readmemb(\"{pattern_file}\", pattern);")
    lines.append(f"    log = $fopen(\"{log_file}\", \"w\");")
    lines.append("    scan_en = 1'b1;")
    lines.append("    test_mode = 1'b1;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append("      #5;")
    lines.append("      $fdisplay(log, \"%b\", scan_out);")
    lines.append(f"      scan_in = pattern[cycle][{scan_width - 1}:0];")
    for index, port in enumerate(free):
        lines.append(f"      {port} = pattern[cycle][{scan_width + index}];")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b1;")
    lines.append("      #5;")
    for clock in clocks:
        lines.append(f"      {clock} = 1'b0;")
    lines.append("    end")
    lines.append("    $fclose(log);")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return scan_width, free


def simulate(simulator, sources, top, work, threads):
    log = work / "simulation.log"
    with open(log, "w") as output:
        if simulator == "icarus":
            image = work / "scan_shift.vvp"
            steps = [["iverilog", "-g2012", "-gno-specify", "-Wno-timescale", "-s", top, "-o", str(image)] +
                     [str(source) for source in sources],
                     ["vvp", "-n", str(image)]]
        else:
            steps = [["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "--timescale", "1ns/1ps", "-O1", "--x-assign", "unique", "--x-initial", "unique",
                      "--top-module", top, "--Mdir", str(work / "obj"), "-j", str(threads),
                      "-CFLAGS", "-O1"] + [str(source) for source in sources],
                     [str(work / "obj" / f"V{top}"), "+verilator+rand+reset+2", "+verilator+seed+7"]]
        for step in steps:
            output.write("$ " + " ".join(step) + "\n")
            output.flush()
            result = subprocess.run(step, stdout=output, stderr=subprocess.STDOUT, cwd=work)
            if result.returncode:
                raise RuntimeError(f"{step[0]} failed with status {result.returncode}, see {log}")


def measure(pattern, observed):
    cycles = len(observed)
    for length in range(1, cycles - MATCH_CYCLES + 1):
        first = observed[length]
        if first not in "01":
            continue
        inversion = int(first) ^ pattern[0]
        if all(observed[cycle] in "01" and int(observed[cycle]) == pattern[cycle - length] ^ inversion
               for cycle in range(length, cycles)):
            return length, inversion
    return None


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of a level's netlist")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--odb", required=True, type=pathlib.Path)
    parser.add_argument("--partition-odb", type=pathlib.Path,
                        help="the partition's database of the same stage, needed at the top")
    parser.add_argument("--edit", type=pathlib.Path, help="Tcl applied to the level's database before it is written")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="icarus")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    work = arguments.out.resolve()
    work.mkdir(parents=True, exist_ok=True)
    report = []
    failures = []

    def fail(text):
        failures.append(text)

    # netlists
    databases = {arguments.level: arguments.odb}
    if arguments.level != PARTITION:
        if arguments.partition_odb is None:
            parser.error("the top needs --partition-odb")
        databases[PARTITION] = arguments.partition_odb
    netlists = {}
    for level, database in databases.items():
        if not database.exists():
            print(f"SCAN SIM FAIL: {database} does not exist")
            return 1
        netlists[level] = work / f"{level}.v"
        edit = arguments.edit.resolve() if arguments.edit and level == arguments.level else None
        write_netlist(database.resolve(), netlists[level], edit, work)
    report.append(f"level {arguments.level}, database {arguments.odb}")
    if arguments.edit:
        report.append(f"database edited by {arguments.edit} before the netlist was written")

    # chains from the netlist's connections
    directions = model_directions(CELL_MODELS + [SEQUENTIAL_MODELS] + PHYSICAL_MODELS + MACRO_MODELS)
    partition = None
    if arguments.level != PARTITION:
        partition = Level(read_netlist(netlists[PARTITION])[PARTITION], directions)
        partition.trace_all(CHAINS[PARTITION])
        for name, chain in partition.chains.items():
            if chain["error"]:
                fail(f"{PARTITION} chain from {name}: {chain['error']}")
    module = read_netlist(netlists[arguments.level])[arguments.level]
    level = Level(module, directions, partition)
    chains = level.trace_all(CHAINS[arguments.level])

    # every scan flop on exactly one chain
    scan_flops = [name for name in module.instances if level.kind(name) == "scan"]
    expected = set(scan_flops)
    partitions = [name for name in module.instances if level.kind(name) == "partition"]
    for instance in partitions:
        for chain in partition.chains.values():
            expected.update(f"{instance}/{flop}" for flop in chain["flops"])
    placed = {}
    for name, chain in chains.items():
        for flop in chain["flops"]:
            if flop in placed:
                fail(f"{flop} is on the chains from {placed[flop]} and {name}")
            placed[flop] = name
    missing = sorted(expected - set(placed))
    if missing and not any(chain["error"] for chain in chains.values()):
        fail(f"{len(missing)} scan flops are on no chain, {missing[0]} first")
    other_flops = [(level, name) for name in module.instances if level.kind(name) == "flop"]
    if partition:
        other_flops += [(partition, name) for name in partition.module.instances if partition.kind(name) == "flop"]

    # clocks, scan enables and the ends of the chains
    synchronizers = synchronizer_instances()
    first_stage = re.compile(rf"(^|[./])({'|'.join(sorted(synchronizers))})\.stage1\b") if synchronizers else None
    for name, chain in chains.items():
        chain["clocks"] = sorted({level.clock_of(flop) for flop in chain["flops"]})
        index = name[name.index("["):]
        if chain["error"]:
            fail(f"chain from {name}: {chain['error']}")
        elif chain["end"] != f"scan_out{index}":
            fail(f"chain from {name} ends at {chain['end']}")
        if len(chain["clocks"]) > 1:
            fail(f"chain from {name} mixes clocks {', '.join(chain['clocks'])}")
        elif chain["clocks"] and chain["clocks"][0] not in CLOCKS:
            fail(f"chain from {name} is clocked from {chain['clocks'][0]}, which is no clock pin")
        enables = {level.enable_of(flop) for flop in chain["flops"]}
        if enables and enables != {("scan_en", 0)}:
            wrong = sorted(enable for enable in enables if enable != ("scan_en", 0))
            fail(f"chain from {name} has scan enables from {wrong[0][0]}" + (" inverted" if wrong[0][1] else ""))
        if first_stage and chain["flops"] and first_stage.search(chain["flops"][-1]):
            fail(f"chain from {name} ends on the synchronizer stage {chain['flops'][-1]}")
    stages = {flop: name for name, chain in chains.items() for flop in chain["flops"]
              if first_stage and first_stage.search(flop)}

    # shift simulation
    longest = max([len(chain["flops"]) for chain in chains.values()] + [len(expected) // len(chains)])
    cycles = longest + MATCH_CYCLES + 16
    generator = random.Random(arguments.seed)
    scan_width = len(module.bits("scan_in"))
    free = [port for port in FREE_INPUTS if port in module.direction]
    rows = [[generator.randint(0, 1) for _ in range(scan_width + len(free))] for _ in range(cycles)]
    pattern_file = work / "pattern.mem"
    pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in rows))
    log_file = work / "scan_out.log"
    if log_file.exists():
        log_file.unlink()
    testbench = work / "scan_shift_tb.sv"
    write_testbench(module, testbench, pattern_file, log_file, cycles)
    sources = [testbench, work / f"{arguments.level}_sim.v"]
    simulation_copy(netlists[arguments.level], sources[-1])
    if partition:
        sources.append(work / f"{PARTITION}_sim.v")
        simulation_copy(netlists[PARTITION], sources[-1])
    sources.append(work / "sequential_cells.v")
    write_sequential_models(sources[-1])
    sources += CELL_MODELS + PHYSICAL_MODELS + macro_models(work)
    simulate(arguments.simulator, sources, "scan_shift_tb", work, arguments.threads)
    samples = [line.strip() for line in log_file.read_text().splitlines() if line.strip()]
    if len(samples) != cycles:
        fail(f"the simulation logged {len(samples)} of {cycles} cycles")
        samples += ["x" * scan_width] * (cycles - len(samples))

    # scan_out against the pattern, chain by chain
    clocks = [port for port in CLOCKS if port in module.direction]
    report.append(f"{arguments.simulator} shifted {cycles} cycles of {', '.join(clocks)} with scan_en 1, test_mode 1, "
                  f"{', '.join(free)} at random, other inputs 0")
    report.append("")
    report.append(f"{'chain':>5} {'flops':>6} {'shift':>6} {'inverts':>7} {'first known':>11}  clock  last flop")
    total = 0
    for index in range(scan_width):
        chain = chains[f"scan_in[{index}]"]
        pattern = [row[index] for row in rows]
        observed = [sample[scan_width - 1 - index].lower() for sample in samples]
        known = next((cycle for cycle, value in enumerate(observed) if value in "01"), None)
        found = measure(pattern, observed)
        traced = len(chain["flops"])
        total += traced
        inversion = chain["inversions"] % 2
        if found is None:
            fail(f"scan_out[{index}] never repeats the pattern shifted into scan_in[{index}]")
            shift, inverts = "none", "-"
        else:
            shift, inverts = found
            if chain["error"] is None and (shift != traced or inverts != inversion):
                fail(f"scan_out[{index}] repeats scan_in[{index}] after {shift} cycles"
                     f"{' inverted' if inverts else ''}, the netlist has {traced} flops"
                     f"{' and an odd number of inversions' if inversion else ''}")
            inverts = "yes" if inverts else "no"
        clocks = ",".join(chain["clocks"]) or "-"
        last = chain["flops"][-1] if chain["flops"] else "-"
        report.append(f"{index:>5} {traced:>6} {shift:>6} {inverts:>7} {known if known is not None else '-':>11}  "
                      f"{clocks:<5}  {last}")
    report.append("")
    report.append(f"{total} flops on {scan_width} chains, {len(expected)} scan flops in the netlist"
                  f"{f' ({len(partitions)} partitions)' if partitions else ''}")
    for flop, name in sorted(stages.items()):
        position = chains[name]["flops"].index(flop) + 1
        report.append(f"synchronizer first stage {flop}: flop {position} of {len(chains[name]['flops'])} "
                      f"on the chain from {name}")
    if other_flops:
        kinds = {}
        for owner, flop in other_flops:
            clock = owner.root(owner.pin_net.get((flop, "CLK")))[0] if (flop, "CLK") in owner.pin_net else "-"
            key = f"{base_name(owner.masters[flop])} in {owner.module.name} on {clock}"
            kinds[key] = kinds.get(key, 0) + 1
        for key, count in sorted(kinds.items()):
            report.append(f"not on a chain: {count} {key}")
    report.append("")
    report += [f"FAIL {failure}" for failure in failures]
    report.append("SCAN SIM FAIL" if failures else "SCAN SIM PASS")

    text = "\n".join(report) + "\n"
    (work / "scan_sim.rpt").write_text(text)
    print(text, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
