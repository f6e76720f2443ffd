#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
STDCELL_MODELS = sorted((PLATFORM / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_TT_*.v"))
PHYSICAL_MODELS = [PLATFORM / "verilog" / "stdcell" / "empty.v"]
SRAM_MODELS = [ROOT / "tb" / "fakeram_256x128.sv", ROOT / "tb" / "fakeram_256x64.sv"]
BUILD = ROOT / "build"

LEVELS = ("rte_slice", "rte_planner", "rte")
PARTITIONS = {"rte": ("rte_slice", "rte_planner")}
CLOCKS = ("clk_core", "clk_upd")
RESETS = ("rst_core_n", "rst_upd_n")
SHIFT_PERIOD_NS = 10
EXTRA_BITS = 16

# clock of each chain, by scan port index
CHAIN_CLOCKS = {
    "rte_slice": ["clk_core"] * 4,
    "rte_planner": ["clk_core"] * 3 + ["clk_upd"],
    "rte": ["clk_core"] * 19 + ["clk_upd"] + ["clk_core"] * 2,
}

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
SYNC_FIRST_STAGE = re.compile(r"[./]stage1(_n)?\b")


def display(name):
    return name[1:] if name.startswith("\\") else name


def relative(path):
    path = Path(path).resolve()
    if path.is_relative_to(BUILD.resolve()):
        return str(Path("build") / path.relative_to(BUILD.resolve()))
    if path.is_relative_to(ROOT):
        return str(path.relative_to(ROOT))
    return str(path)


def cell_base(master):
    return CELL_SUFFIX.sub("", master)


def cell_kind(master):
    if not CELL_SUFFIX.search(master):
        return "other"
    base = cell_base(master)
    if re.match(r"SDF[HL]x", base):
        return "scan_flop"
    if re.match(r"(DFF|DHL|DLL)", base):
        return "flop"
    if re.match(r"ICG", base):
        return "clock_gate"
    if re.match(r"(BUF|HB\d)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    return "logic"


# structural netlists as written by OpenROAD

TOKEN = re.compile(r"\\(\S+)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+)|(\S)")
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: " " * len(match.group(0)), text, flags=re.S)
    text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped, match.start()))
        elif constant is not None:
            tokens.append(("constant", constant, match.start()))
        elif name is not None:
            tokens.append(("name", name, match.start()))
        elif number is not None:
            tokens.append(("number", int(number), match.start()))
        else:
            tokens.append(("symbol", symbol, match.start()))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if digit == "x" else "zzzz" if digit == "z" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join("xxx" if digit == "x" else "zzz" if digit == "z" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width)
    bits = bits.rjust(width, bits[0] if bits[0] in "xz" else "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Instance:
    def __init__(self, master, name, pins, span):
        self.master = master
        self.name = name
        self.pins = pins
        self.span = span
        self.kind = cell_kind(master)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def port_bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def pin_bit_names(self, pin, width):
        if pin in self.ranges:
            return self.port_bits(pin)
        if width == 1:
            return [pin]
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", None, None)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SystemExit(f"netlist: expected '{value}' at offset {token[2]}, found '{token[1]}'")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.position += 1
        return found

    def range(self):
        self.take("[")
        high = self.take()[1]
        self.take(":")
        low = self.take()[1]
        self.take("]")
        return high, low

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name":
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.assign(module)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()[1]
        bounds = self.range() if self.peek()[1] == "[" else None
        while True:
            name = self.take()[1]
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if bounds is not None:
                module.ranges[name] = bounds
            if self.take()[1] == ";":
                return

    def expression(self, module):
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                bits += self.expression(module)
            self.take("}")
            return bits
        if token[0] == "constant":
            self.take()
            return constant_bits(token[1])
        if token[0] == "number":
            self.take()
            return constant_bits(f"32'd{token[1]}")
        name = self.take()[1]
        if self.peek()[1] != "[":
            return module.port_bits(name)
        self.take("[")
        high = self.take()[1]
        if self.peek()[1] == ":":
            self.take(":")
            low = self.take()[1]
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{name}[{high}]"]

    def assign(self, module):
        self.take("assign")
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        for target, source in zip(left, right):
            module.aliases.append((target, source))

    def instance(self, module):
        start = self.peek()[2]
        master = self.take()[1]
        if self.peek()[1] == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                symbol = self.take()[1]
                depth += {"(": 1, ")": -1}.get(symbol, 0)
        name = self.take()[1]
        pins = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            pins[pin] = bits
        self.take(")")
        end = self.peek()[2]
        self.take(";")
        module.instances.append(Instance(master, name, pins, (start, end + 1)))


def read_netlist(path):
    text = Path(path).read_text()
    return text, Parser(text).modules()


# connectivity of one module

class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for target, source in module.aliases:
            self.union(target, source)
        self.loads = {}
        self.drivers = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for pin_bit, net in zip(self.pin_bits(instance, pin, len(bits)), bits):
                    net = self.find(net)
                    if self.direction(instance, pin) == "output":
                        self.drivers[net] = (instance, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin_bit))
        self.output_bits = {}
        self.input_bits = {}
        for port, direction in module.directions.items():
            for bit in module.port_bits(port):
                if direction == "output":
                    self.output_bits.setdefault(self.find(bit), []).append(bit)
                else:
                    self.input_bits[self.find(bit)] = bit

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # ports stay the representative, so they keep their names
            if first in self.module.directions or first.split("[")[0] in self.module.directions:
                self.parent[second] = first
            else:
                self.parent[first] = second

    def pin_bits(self, instance, pin, width):
        child = self.library.modules.get(instance.master)
        if child is not None:
            return child.pin_bit_names(pin, width)
        return [pin] if width == 1 else [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    def direction(self, instance, pin):
        return self.library.direction(instance.master, pin)

    def net(self, instance, pin_bit):
        name, index = pin_bit, None
        match = re.match(r"(.*)\[(\d+)\]$", pin_bit)
        if pin_bit not in instance.pins and match:
            name, index = match.group(1), int(match.group(2))
        bits = instance.pins.get(name)
        if not bits:
            return None
        if index is None:
            net = bits[0]
        else:
            names = self.pin_bits(instance, name, len(bits))
            if pin_bit not in names:
                return None
            net = bits[names.index(pin_bit)]
        return None if net is None else self.find(net)

    def clock_root(self, net, depth=0):
        while net is not None and depth < 64:
            if net in self.input_bits:
                return self.input_bits[net]
            driver = self.drivers.get(net)
            if driver is None:
                return None
            instance, pin = driver
            if instance.kind in ("buffer", "inverter"):
                net = self.net(instance, "A")
            elif instance.kind == "clock_gate":
                net = self.net(instance, "CLK")
            else:
                return None
            depth += 1
        return None


# pin directions of the cells, read from the kit's models and the partitions' netlists

class Library:
    def __init__(self):
        self.cells = {}
        for path in STDCELL_MODELS + PHYSICAL_MODELS:
            text = path.read_text()
            for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
                name, ports, body = match.groups()
                directions = {}
                for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
                    names = re.sub(r"\b(reg|wire)\b|\[[^\]]*\]", " ", declaration.group(2))
                    for port in re.findall(r"\w+", names):
                        directions[port] = declaration.group(1)
                order = [port.strip() for port in (ports or "").split(",") if port.strip()]
                self.cells[name] = (order, directions)
        self.macros = {}
        for path in SRAM_MODELS:
            header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\)\s*;", path.read_text(), re.S)
            ports = re.findall(r"\b(input|output)\s+(?:logic\s+)?(\[[^\]]*\])?\s*(\w+)", header.group(2))
            self.macros[header.group(1)] = [(name, direction, bounds) for direction, bounds, name in ports]
            self.cells[header.group(1)] = ([name for _, _, name in ports], {name: direction for direction, _, name in ports})
        self.modules = {}

    def add_modules(self, modules):
        self.modules.update(modules)

    def model_name(self, master):
        return CELL_SUFFIX.sub("_ASAP7_75t_R", master)

    def direction(self, master, pin):
        if master in self.modules:
            return self.modules[master].directions.get(pin.split("[")[0], "input")
        cell = self.cells.get(self.model_name(master)) or self.cells.get(master)
        if cell is None:
            raise SystemExit(f"no model for cell {master}")
        return cell[1].get(pin.split("[")[0], "input")


# chain tracing

class Chain:
    def __init__(self, scan_in):
        self.scan_in = scan_in
        self.scan_out = None
        self.flops = []
        self.inversions = 0
        self.buffers = 0
        self.clocks = set()
        self.partitions = []
        self.errors = []

    @property
    def index(self):
        return int(re.search(r"\[(\d+)\]$", self.scan_in).group(1))

    @property
    def out_index(self):
        return None if self.scan_out is None else int(re.search(r"\[(\d+)\]$", self.scan_out).group(1))

    @property
    def inverted(self):
        return self.inversions % 2 == 1


def scan_ports(module, name):
    return module.port_bits(name) if name in module.directions else []


def reachable_sinks(connectivity, net):
    sinks = []
    stack = [(net, 0, 0)]
    seen = set()
    while stack:
        net, inversions, buffers = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for port in connectivity.output_bits.get(net, []):
            sinks.append(("port", port, inversions, buffers))
        for instance, pin in connectivity.loads.get(net, []):
            if instance.kind == "scan_flop" and pin == "SI":
                sinks.append(("flop", instance, inversions, buffers))
            elif instance.kind in ("buffer", "inverter") and pin == "A":
                inverting = 1 if instance.kind == "inverter" else 0
                stack.append((connectivity.net(instance, "Y"), inversions + inverting, buffers + 1))
            elif instance.master in connectivity.library.modules and pin.startswith("scan_in["):
                sinks.append(("partition", (instance, pin), inversions, buffers))
    return sinks


def trace(module, connectivity, partition_chains):
    chains = []
    on_chain = set()
    for scan_in in scan_ports(module, "scan_in"):
        chain = Chain(scan_in)
        chains.append(chain)
        net = connectivity.find(scan_in)
        while True:
            sinks = [sink for sink in reachable_sinks(connectivity, net) if sink[0] != "port" or sink[1].startswith("scan_out[")]
            if not sinks:
                chain.errors.append(f"broken after {display(chain.flops[-1]) if chain.flops else scan_in}: no SI, scan_out or partition chain reached")
                break
            if len(sinks) > 1:
                names = ", ".join(sink[1] if sink[0] == "port" else display(sink[1].name) if sink[0] == "flop" else f"{display(sink[1][0].name)}/{sink[1][1]}" for sink in sinks)
                chain.errors.append(f"forks after {display(chain.flops[-1]) if chain.flops else scan_in} into {names}")
                break
            kind, target, inversions, buffers = sinks[0]
            chain.inversions += inversions
            chain.buffers += buffers
            if kind == "port":
                chain.scan_out = target
                break
            if kind == "flop":
                if target.name in on_chain:
                    chain.errors.append(f"{display(target.name)} is reached a second time")
                    break
                on_chain.add(target.name)
                chain.flops.append(target.name)
                # SDFH has only QN, so every flop inverts the chain
                chain.inversions += 1
                root = connectivity.clock_root(connectivity.net(target, "CLK"))
                chain.clocks.add(root or "unknown")
                net = connectivity.net(target, "QN")
                if net is None:
                    chain.errors.append(f"{display(target.name)} has no QN net")
                    break
                continue
            instance, pin = target
            index = int(re.search(r"\[(\d+)\]$", pin).group(1))
            inner = partition_chains[instance.master].get(index)
            if inner is None or inner.errors or inner.scan_out is None:
                chain.errors.append(f"{display(instance.name)}/{pin} has no clean chain inside {instance.master}")
                break
            chain.partitions.append(f"{display(instance.name)}/{pin}")
            chain.flops += [f"{instance.name}/{display(flop)}" for flop in inner.flops]
            chain.inversions += inner.inversions
            chain.buffers += inner.buffers
            for clock in inner.clocks:
                root = connectivity.clock_root(connectivity.net(instance, clock)) if clock in CLOCKS else None
                chain.clocks.add(root or "unknown")
            net = connectivity.net(instance, inner.scan_out)
            if net is None:
                chain.errors.append(f"{display(instance.name)}/{inner.scan_out} is not connected")
                break

    for chain in chains:
        if chain.scan_out is not None and chain.out_index != chain.index:
            chain.errors.append(f"ends on {chain.scan_out}")
        if chain.flops and SYNC_FIRST_STAGE.search(chain.flops[-1]):
            chain.errors.append(f"ends on a synchronizer's first stage ({display(chain.flops[-1])})")
        if len(chain.clocks) > 1:
            chain.errors.append(f"holds flops of {', '.join(sorted(chain.clocks))}")

    off_chain = sorted(instance.name for instance in module.instances if instance.kind == "scan_flop" and instance.name not in on_chain)
    plain_flops = sorted(f"{instance.name} ({instance.master})" for instance in module.instances
                         if instance.kind == "flop" and not cell_base(instance.master).startswith("DFFASRHQN"))
    return {chain.index: chain for chain in chains}, off_chain, plain_flops


# simulation copy of the netlists, with one wrapper for each cell

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")


def simulation_netlist(text):
    return re.sub(r"^(\s*)(\w+_ASAP7_75t_(?:L|SL|R))(\s)", r"\1\2_sim\3", text, flags=re.M)


def cell_wrappers(masters, library):
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        model = library.model_name(master)
        if model not in library.cells:
            raise SystemExit(f"no model for cell {master}")
        order, directions = library.cells[model]
        lines.append(f"module {master}_sim ({', '.join(order)});")
        for port in order:
            lines.append(f"  {directions[port]} {port};")
        if not order:
            lines += ["endmodule", ""]
            continue
        # Flop outputs change 10 ps after the edge, so that no result depends on the order in which
        # the simulator evaluates the zero-delay buffers of the clock tree.
        delayed = SEQUENTIAL.match(cell_base(master))
        connections = []
        for port in order:
            if delayed and directions[port] == "output":
                lines.append(f"  wire {port}_model;")
                lines.append(f"  assign #0.01 {port} = {port}_model;")
                connections.append(f".{port}({port}_model)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"  {model} model ({', '.join(connections)});")
        lines += ["endmodule", ""]
    return "\n".join(lines)


# The SRAMs' models need the bench's package, which Icarus cannot read. In shift their data reach
# only the flops' D pins, so the stand-ins drive unknowns, and any that leaked into a chain would show.
def macro_stand_ins(masters, library):
    lines = ["`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        ports = library.macros[master]
        lines.append(f"module {master} (")
        lines.append(",\n".join(f"  {direction} {bounds + ' ' if bounds else ''}{name}" for name, direction, bounds in ports))
        lines.append(");")
        for name, direction, bounds in ports:
            if direction == "output":
                lines.append(f"  assign {name} = 'x;")
        lines += ["endmodule", ""]
    return "\n".join(lines)


def testbench(module, cycles):
    width = len(module.port_bits("scan_in"))
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in CLOCKS:
            connections.append(f".{port}(clock)")
        elif port in RESETS or port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    ports = ",\n    ".join(connections)
    return f"""`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CYCLES = {cycles};
  localparam integer WIDTH = {width};

  reg clock = 1'b0;
  reg [WIDTH-1:0] scan_in;
  wire [WIDTH-1:0] scan_out;
  reg [WIDTH-1:0] stimulus [0:CYCLES-1];
  integer response;
  integer cycle;

  {module.name} dut (
    {ports}
  );

  // sample before the edge, new input after it
  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    scan_in = stimulus[0];
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #{SHIFT_PERIOD_NS // 2 - 1} $fdisplay(response, "%b", scan_out);
      #1 clock = 1'b1;
      #{SHIFT_PERIOD_NS // 2} clock = 1'b0;
      if (cycle + 1 < CYCLES) scan_in = stimulus[cycle + 1];
    end
    $fclose(response);
    $finish;
  end

endmodule
"""


def run(command, log, cwd):
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode


STAGE_DATABASES = {"place": "3_place.odb", "cts": "4_cts.odb", "grt": "5_1_grt.odb", "route": "5_route.odb"}


def results(level):
    return BUILD / "flow" / level / "results" / "asap7" / level / "base"


def stage_netlist(level, stage, folder):
    if stage == "final":
        return results(level) / "6_final.v"
    odb = results(level) / STAGE_DATABASES[stage]
    if not odb.is_file():
        raise SystemExit(f"FAIL scan shift: {relative(odb)} is missing")
    netlist = folder / f"{level}_{stage}.v"
    script = folder / f"write_{level}.tcl"
    script.write_text(f"read_db {odb}\nwrite_verilog {netlist}\n")
    if run(["openroad", "-threads", "1", "-no_init", "-no_splash", "-exit", script], folder / f"write_{level}.log", folder) or not netlist.is_file():
        raise SystemExit(f"FAIL scan shift: openroad could not write {relative(netlist)}")
    return netlist


# comparison of the scan outputs with the patterns

def measure(column, stream, limit):
    for delay in range(limit + 1):
        for inverted in (0, 1):
            if all(column[cycle] == str(int(stream[cycle - delay]) ^ inverted) for cycle in range(delay, len(column))):
                return delay, inverted
    return None


def choose_netlists(arguments, folder):
    netlists = {}
    overrides = dict(item.split("=", 1) for item in arguments.partition)
    for level in (arguments.level,) + PARTITIONS.get(arguments.level, ()):
        if level == arguments.level and arguments.netlist:
            netlists[level] = arguments.netlist.resolve()
        elif level in overrides:
            netlists[level] = Path(overrides[level]).resolve()
        else:
            netlists[level] = stage_netlist(level, arguments.stage, folder)
        if not netlists[level].is_file():
            raise SystemExit(f"FAIL scan shift {arguments.level}: netlist {relative(netlists[level])} is missing")
    return netlists


def check_level(level, module, chains, off_chain, plain_flops):
    failures = []
    if off_chain:
        failures.append(f"{level}: {len(off_chain)} scan flops are on no chain, {display(off_chain[0])} first")
    failures += [f"{level}: {display(name)} is not a scan flop" for name in plain_flops]
    clocks = CHAIN_CLOCKS[level]
    if len(module.port_bits("scan_in")) != len(clocks) or len(module.port_bits("scan_out")) != len(clocks):
        failures.append(f"{level}: scan ports are not {len(clocks)} bits wide")
    for index, chain in sorted(chains.items()):
        failures += [f"{level}: chain {chain.scan_in} {error}" for error in chain.errors]
        if index < len(clocks) and chain.clocks and chain.clocks != {clocks[index]}:
            failures.append(f"{level}: chain {chain.scan_in} is clocked by {', '.join(sorted(chain.clocks))}, not {clocks[index]}")
    return failures


def compare(level, chains, streams, response, width, cycles):
    failures = []
    lines = [f"{'chain':>5}  {'out':>4}  {'clock':<9} {'traced':>6}  {'measured':>8}  {'buffers':>7}  {'polarity':<9} {'wrong':>5}  {'X':>4}  {'through':<20} last flop"]
    for index in range(width):
        chain = chains.get(index)
        column = [row[width - 1 - index] for row in response]
        length = len(chain.flops) if chain else None
        complete = chain is not None and not chain.errors and chain.scan_out is not None
        measured = None
        mismatches = unknowns = "-"
        if column:
            measured = measure(column, streams[index], cycles - 64)
            if complete:
                mismatches = unknowns = 0
                for cycle in range(length, cycles):
                    value = column[cycle]
                    if value not in "01":
                        unknowns += 1
                    elif value != str(int(streams[index][cycle - length]) ^ chain.inverted):
                        mismatches += 1
                if mismatches or unknowns:
                    failures.append(f"{level}: chain {index} has {mismatches} wrong and {unknowns} unknown bits after it was filled")
            if measured is None:
                hint = ""
                for other in range(width):
                    found = measure(column, streams[other], cycles - 64) if other != index else None
                    if found:
                        hint = f", but carries scan_in[{other}] {found[0]} cycles late"
                        break
                failures.append(f"{level}: scan_out[{index}] matches its pattern at no delay{hint}")
            elif complete and (measured[0] != length or measured[1] != chain.inverted):
                failures.append(f"{level}: chain {index} measured {measured[0]} flops ({'inverted' if measured[1] else 'true'}), traced {length}")
        polarity = "-" if not chain or chain.scan_out is None else "inverted" if chain.inverted else "true"
        clock = ",".join(sorted(chain.clocks)) if chain and chain.clocks else "-"
        last = display(chain.flops[-1]) if chain and chain.flops else "-"
        out = chain.out_index if chain and chain.scan_out is not None else "-"
        through = " ".join(chain.partitions) if chain and chain.partitions else "-"
        buffers = chain.buffers if chain else "-"
        lines.append(f"{index:>5}  {str(out):>4}  {clock:<9} {str(length):>6}  {str(measured[0]) if measured else 'none':>8}  {str(buffers):>7}  "
                     f"{polarity:<9} {str(mismatches):>5}  {str(unknowns):>4}  {through:<20} {last}")
    return failures, lines


def main():
    parser = argparse.ArgumentParser(description="trace and shift every scan chain of a level's netlist")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", type=Path, help="netlist of the level")
    parser.add_argument("--partition", action="append", default=[], metavar="LEVEL=NETLIST",
                        help="netlist of a partition read by the top")
    parser.add_argument("--stage", choices=["final"] + list(STAGE_DATABASES), default="final",
                        help="read 6_final.v, or write the netlists from an earlier stage's database")
    parser.add_argument("--out", type=Path, help="work folder (default: build/scan/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    started = time.time()
    folder = (arguments.out or BUILD / "scan" / arguments.level).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    for stale in ("response.txt", "report.txt", "scan_shift.vvp"):
        (folder / stale).unlink(missing_ok=True)
    netlists = choose_netlists(arguments, folder)

    library = Library()
    texts = {}
    modules = {}
    for level, path in netlists.items():
        texts[level], found = read_netlist(path)
        if level not in found:
            raise SystemExit(f"FAIL scan shift {arguments.level}: {relative(path)} has no module {level}")
        modules[level] = found[level]
    library.add_modules({level: module for level, module in modules.items() if level != arguments.level})

    # partitions first, so that the top can take their chains
    failures = []
    lines = []
    traced = {}
    for level in PARTITIONS.get(arguments.level, ()) + (arguments.level,):
        module = modules[level]
        chains, off_chain, plain_flops = trace(module, Connectivity(module, library), traced)
        traced[level] = chains
        failures += check_level(level, module, chains, off_chain, plain_flops)
        scan_flops = sum(instance.kind == "scan_flop" for instance in module.instances)
        lines.append(f"{level}: {relative(netlists[level])}, {scan_flops} scan flops, {len(off_chain)} on no chain")
        (folder / f"{level}_off_chain.txt").write_text("".join(display(name) + "\n" for name in off_chain))

    module = modules[arguments.level]
    chains = traced[arguments.level]
    width = len(module.port_bits("scan_in"))
    if not chains:
        failures.append(f"{arguments.level}: no scan_in port")
    longest = max((len(chain.flops) for chain in chains.values()), default=0)
    pattern_bits = longest + EXTRA_BITS
    cycles = 2 * pattern_bits

    # one pseudo-random stream for each chain, the first half flushed by the second
    generator = random.Random(arguments.seed)
    streams = {index: "".join(generator.choice("01") for _ in range(cycles)) for index in range(width)}
    rows = ["".join(streams[index][cycle] for index in range(width - 1, -1, -1)) for cycle in range(cycles)]
    (folder / "stimulus.txt").write_text("\n".join(rows) + "\n")

    masters = set()
    sources = []
    for level, text in texts.items():
        copy = folder / f"{level}_sim.v"
        copy.write_text(simulation_netlist(text))
        sources.append(copy.name)
        masters |= {instance.master for instance in modules[level].instances if CELL_SUFFIX.search(instance.master)}
    macros = {instance.master for level in texts for instance in modules[level].instances if instance.master in library.macros}
    (folder / "cells_sim.v").write_text(cell_wrappers(masters, library))
    (folder / "macros_sim.v").write_text(macro_stand_ins(macros, library))
    (folder / "scan_shift_tb.v").write_text(testbench(module, cycles))

    traced_at = time.time()
    compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp",
                       "cells_sim.v", "macros_sim.v", *STDCELL_MODELS, *sources, "scan_shift_tb.v"]
    if run(compile_command, folder / "compile.log", folder) or not (folder / "scan_shift.vvp").is_file():
        failures.append(f"{arguments.level}: iverilog failed, see {relative(folder / 'compile.log')}")
    compiled_at = time.time()
    if (folder / "scan_shift.vvp").is_file():
        if run(["vvp", "-n", "scan_shift.vvp"], folder / "simulate.log", folder):
            failures.append(f"{arguments.level}: vvp failed, see {relative(folder / 'simulate.log')}")
    simulated_at = time.time()

    response = (folder / "response.txt").read_text().split() if (folder / "response.txt").is_file() else []
    if len(response) != cycles or any(len(row) != width for row in response):
        failures.append(f"{arguments.level}: response has {len(response)} of {cycles} rows")
        response = []

    lines.append(f"{arguments.level}: {width} chains shifted for {cycles} cycles at {SHIFT_PERIOD_NS} ns, two patterns of {pattern_bits} bits")
    lines.append("")
    mismatches, table = compare(arguments.level, chains, streams, response, width, cycles)
    failures += mismatches
    lines += table
    lines.append("")
    lines.append(f"time: trace {traced_at - started:.1f} s, compile {compiled_at - traced_at:.1f} s, simulation {simulated_at - compiled_at:.1f} s")
    lines += [f"error: {failure}" for failure in failures]
    lines.append(f"{'FAIL' if failures else 'PASS'} scan shift {arguments.level}")
    report = "\n".join(lines) + "\n"
    (folder / "report.txt").write_text(report)
    print(report, end="")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
