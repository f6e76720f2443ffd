#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import stage

ROOT = stage.ROOT
BUILD = Path(os.environ.get("ECO_BUILD", ROOT / "build" / "eco"))
RTL = Path(os.environ.get("ECO_RTL", BUILD / "rtl_b"))
THREADS = os.environ.get("ECO_THREADS", "4")
VARIANT = "b"
PARTITIONS = ["rte_slice", "rte_planner"]
# routing passes after the first that a metal-only change may take to clear its spacing markers,
# and the router's iterations in each (the first pass takes 64)
ROUTE_PASSES = 4
PASS_ITERATIONS = 10


def results(level):
    return BUILD / level / "results" / "asap7" / level / VARIANT


def make_command(level, *targets, extra=()):
    return stage.make_command(level, *targets) + [
        f"WORK_HOME={BUILD / level}",
        f"FLOW_VARIANT={VARIANT}",
        f"RTE_RTL={RTL}",
        f"NUM_CORES={THREADS}",
        *extra,
    ]


def make(level, *targets, extra=()):
    command = make_command(level, *targets, extra=extra)
    print(" ".join(command), flush=True)
    if subprocess.run(command, env=stage.serial_environment(), stdin=subprocess.DEVNULL).returncode:
        raise SystemExit(f"{level}: {' '.join(targets)} failed")


def variable(level, name):
    text = subprocess.run(make_command(level, f"print-{name}"), capture_output=True, text=True, check=True).stdout
    for line in text.splitlines():
        if line.startswith(f"{name}: "):
            return line[len(name) + 2:].split()
    raise SystemExit(f"{level}: ORFS printed no {name}")


# A step reruns when the hash of its inputs differs from its stamp, as the stages of revision A do.
def stamp_path(level, step):
    return BUILD / level / "stamps" / f"{VARIANT}_{step}"


def step(level, name, inputs, outputs, action, force):
    digest = hashlib.sha256(f"{level} {name} {stage.DONT_USE}\n{stage.tool_versions()}\n".encode())
    for path in inputs:
        path = Path(path)
        if not path.is_file():
            raise SystemExit(f"{level} {name}: input {path} is missing")
        digest.update(str(path).encode())
        digest.update(path.read_bytes())
    wanted = digest.hexdigest()
    stamp = stamp_path(level, name)
    if not force and stamp.is_file() and stamp.read_text().strip() == wanted and all(path.is_file() for path in outputs):
        print(f"{level} {name} (revision {VARIANT}): up to date")
        return
    stamp.unlink(missing_ok=True)
    action()
    missing = [str(path) for path in outputs if not path.is_file()]
    if missing:
        raise SystemExit(f"{level} {name} left no {', '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")


def flow_files(level):
    return stage.flow_files(level, "abstract") + [Path(__file__)]


def synth(level, force):
    inputs = [Path(name) for name in variable(level, "VERILOG_FILES")] + flow_files(level)
    step(level, "synth", inputs, [results(level) / "1_2_yosys.v"],
         lambda: make(level, "do-yosys-canonicalize", "do-yosys"), force)


# the routed pins keep revision a's vias, and new pins get V1 places inside the pin
def access(start, source, target, nets, folder):
    command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", str(ROOT / "eco" / "access.py"),
               str(start / "6_final.odb"), str(source), str(target), str(nets), "--change", str(folder / "eco_touched.txt")]
    print(" ".join(command), flush=True)
    if subprocess.run(command, stdin=subprocess.DEVNULL).returncode:
        raise SystemExit(f"{folder}: access points failed")


def eco(level, start, force):
    folder = results(level)
    script = ROOT / "eco" / f"{level}_b.tcl"

    def action():
        folder.mkdir(parents=True, exist_ok=True)
        for name in ("eco_done.txt", "eco_pairs.txt", "eco_keepouts.txt", "eco_free.txt"):
            (folder / name).unlink(missing_ok=True)
        make(level, "run", f"RUN_SCRIPT={script}", f"RUN_LOG_NAME_STEM={level}_b_eco", extra=[f"ECO_START={start}"])
        access(start, folder / "6_0_eco.odb", folder / "6_0_eco_access.odb", folder / "eco_touched.txt", folder)
        make(level, "run", f"RUN_SCRIPT={ROOT}/eco/route.tcl", f"RUN_LOG_NAME_STEM={level}_b_eco_route", extra=[f"ECO_START={start}"])

        # later passes, each check and each route in a fresh OpenROAD, until no spacing marker is left
        done = folder / "eco_done.txt"
        for number in range(1, ROUTE_PASSES + 2):
            make(level, "run", f"RUN_SCRIPT={ROOT}/eco/route_check.tcl", f"RUN_LOG_NAME_STEM={level}_b_eco_check{number}",
                 extra=[f"ECO_START={start}", f"ECO_PASS={number}", f"ECO_PASSES={ROUTE_PASSES}"])
            if done.is_file():
                break
            access(start, folder / "6_1_fill.odb", folder / "6_1_access.odb", folder / "eco_free.txt", folder)
            make(level, "run", f"RUN_SCRIPT={ROOT}/eco/route_pass.tcl", f"RUN_LOG_NAME_STEM={level}_b_eco_pass{number}",
                 extra=[f"ECO_START={start}", f"ECO_ITERATIONS={PASS_ITERATIONS}"])
        else:
            raise SystemExit(f"{level} eco: the routing passes left no {done}")
        left = int(done.read_text())
        print(f"{level} eco: {number - 1} routing passes after the first, {left} spacing markers or open nets left", flush=True)
        make(level, "do-6_report")
        shutil.copy(start / "6_final.sdc", folder / "6_final.sdc")
        make(level, "do-gds")

        # no new V1 may overhang its pin on M1
        command = ["openroad", "-python", "-exit", "-no_splash", "-no_init", str(ROOT / "scripts" / "v1_changes.py"),
                   str(start / "6_final.odb"), str(folder / "6_final.odb"), "--check"]
        with (folder / "eco_v1.txt").open("w") as stream:
            if subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode:
                raise SystemExit(f"{level} eco: a new V1 overhangs its pin, see {folder / 'eco_v1.txt'}")
        check(level, start)

    inputs = [script] + [ROOT / "eco" / name for name in ("access.py", "route.tcl", "route_procs.tcl", "route_check.tcl", "route_pass.tcl")] + [ROOT / "scripts" / "v1_changes.py"] + [folder / "1_2_yosys.v", start / "1_2_yosys.v"] + [start / f"6_final.{kind}" for kind in ("odb", "sdc", "v")] + flow_files(level)
    outputs = [folder / f"6_final.{kind}" for kind in ("odb", "sdc", "spef", "v", "gds")] + [folder / "1_2_yosys_patched.v"]
    step(level, "eco", inputs, outputs, action, force)


def abstract(level, force):
    folder = results(level)

    def action():
        for corner in ("slow", "fast", "typ"):
            make(level, "run", f"RUN_SCRIPT={ROOT}/flow/common/abstract.tcl", f"RUN_LOG_NAME_STEM=abstract_{corner}", extra=[f"CORNERS={corner}"])

    inputs = [folder / f"6_final.{kind}" for kind in ("odb", "sdc", "spef")] + flow_files(level)
    outputs = [folder / f"{level}.lef"] + [folder / f"{level}_{corner}.lib" for corner in ("slow", "fast", "typ")]
    step(level, "abstract", inputs, outputs, action, force)


# The top is not changed: its routed database is streamed again with the partitions of revision B.
def top(start, force):
    folder = results("rte")
    partitions = [results(level) / level for level in PARTITIONS]
    views = [Path(f"{partition}{suffix}") for partition in partitions for suffix in (".lef", "_slow.lib", "_fast.lib")]

    def action():
        for kind in ("results", "logs", "reports", "objects"):
            (BUILD / "rte" / kind / "asap7" / "rte" / VARIANT).mkdir(parents=True, exist_ok=True)
        shutil.copy(start / "6_final.odb", folder / "6_final.odb")
        shutil.copy(start / "6_final.sdc", folder / "6_final.sdc")
        environment = dict(os.environ, ODB_FILE=str(folder / "6_final.odb"), DEF_FILE=str(folder / "6_final.def"))
        command = ["openroad", "-exit", "-no_splash", "-threads", THREADS, str(stage.FLOW_HOME / "scripts" / "write_def.tcl")]
        if subprocess.run(command, env=environment, stdin=subprocess.DEVNULL).returncode:
            raise SystemExit("rte: write_def failed")
        make("rte", "do-gds", extra=[f"RTE_PARTITIONS={' '.join(map(str, partitions))}"])

    inputs = [start / "6_final.odb", start / "6_final.sdc"] + views + [results(level) / "6_final.gds" for level in PARTITIONS] + flow_files("rte")
    step("rte", "gds", inputs, [folder / "6_final.odb", folder / "6_final.gds"], action, force)


# gate-level cones, for the equivalence of the changed registers
OUTPUT_PINS = {"Y", "QN", "Q", "L", "H", "CON", "SN", "GCLK"}
STATE = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\").strip()


def register(name):
    return re.sub(r"\$.*$", "", clean(name)).replace("/", ".")


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.cells = {}
        for match in INSTANCE.finditer(text):
            kind, name, body = match.groups()
            if kind in ("module", "input", "output", "wire", "assign"):
                continue
            self.cells[clean(name)] = (kind, {pin: clean(net) for pin, net in PIN.findall(body)})
        # connections that the flattening leaves as assignments act as buffers
        for index, (target, source) in enumerate(ASSIGN.findall(text)):
            self.cells[f"assign{index}"] = ("assign", {"A": clean(source), "Y": clean(target)})
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (kind, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.registers = {register(name): name for name, (kind, pins) in self.cells.items() if kind.startswith(("DFF", "SDF"))}

    # cells between a register's D and the register outputs, macro pins and ports before it
    def cone(self, net, rename):
        cells = set()
        inputs = {}
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                inputs[net] = net
                continue
            name, pin = self.driver[net]
            kind, pins = self.cells[name]
            if STATE.match(kind):
                inputs[net] = f"{rename.get(name, register(name))}.{pin}"
                continue
            cells.add(name)
            stack += [other for each, other in pins.items() if each not in OUTPUT_PINS]
        return cells, inputs


def verilog_name(net):
    return net if re.fullmatch(r"\d+'[bh][01]", net) else "\\" + net + " "


def cone_module(netlist, targets, rename, ports):
    body = []
    cells = set()
    inputs = {}
    for target in targets:
        more, found = netlist.cone(netlist.cells[target][1]["D"], rename)
        cells |= more
        inputs.update(found)
        body.append(f"  assign {verilog_name('out.' + rename.get(target, register(target)))} = {verilog_name(netlist.cells[target][1]['D'])};")
    for net, port in sorted(inputs.items()):
        body.append(f"  assign {verilog_name(net)} = {verilog_name('in.' + port)};")
        ports.add("in." + port)
    wires = set()
    for name in sorted(cells):
        kind, pins = netlist.cells[name]
        wires |= {net for net in pins.values() if not re.fullmatch(r"\d+'[bh][01]", net)}
        if kind == "assign":
            body.append(f"  assign {verilog_name(pins['Y'])} = {verilog_name(pins['A'])};")
            continue
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        body.append(f"  {kind} {verilog_name('cell.' + name)} ({connections});")
    return wires, body


def flatten(level, source, target, libraries):
    script = (f"read_liberty -lib {libraries}; read_verilog -sv {source}; hierarchy -top {level}; "
              f"setattr -mod -unset keep_hierarchy; flatten; insbuf -buf BUFx2_ASAP7_75t_R A Y; write_verilog -noattr -noexpr {target}")
    subprocess.run(["yosys", "-q", "-p", script], check=True)
    return target


# Revision A's synthesized netlist with the same change, cell by cell: the layout is proved
# against it, since a fresh synthesis of revision B may shape the untouched parity trees
# otherwise and leave them undecided.
def patch(level, flat, after, rewired):
    text = Path(flat).read_text()
    synthesized = Netlist(flat)
    nets = set(synthesized.driver) | set(synthesized.loads)
    made = {net for name, pin in rewired for net in [after.cells[name][1][pin]] if net.startswith("eco_")}
    made |= {pins[pin] for name, (kind, pins) in after.cells.items() if name.startswith("spare_") for pin in pins
             if pin in OUTPUT_PINS and any((name, other) in rewired for other in pins)}

    def mapped(net):
        if re.fullmatch(r"spare_\d+_low", net):
            return "1'b0"
        if net in made:
            return net
        name = net.replace("/", ".")
        if name not in nets:
            raise SystemExit(f"{level}: the change joins {net}, which synthesis does not have")
        return name

    added = []
    for name in sorted({name for name, pin in rewired}):
        kind, pins = after.cells[name]
        changed = {pin: mapped(net) for pin, net in pins.items() if (name, pin) in rewired}
        cell = name.replace("/", ".")
        if cell in synthesized.cells:
            start = text.index(verilog_name(cell) + " (")
            end = text.index(");", start)
            block = text[start:end]
            for pin, net in changed.items():
                block = re.sub(rf"\.{pin}\([^)]*\)", lambda match: f".{pin}({verilog_name(net)})", block)
            text = text[:start] + block + text[end:]
        elif name.startswith("spare_"):
            connections = {}
            for pin, net in pins.items():
                if pin == "CLK":
                    connections[pin] = "clk_core"
                elif pin in ("SE", "SI"):
                    connections[pin] = "1'b0"
                else:
                    connections[pin] = mapped(net)
            added.append(f"  {kind} {verilog_name(name)} ({', '.join(f'.{pin}({verilog_name(net)})' for pin, net in connections.items())});")
        else:
            raise SystemExit(f"{level}: {name} is rewired but is not in synthesis")
    wires = [f"  wire {verilog_name(net)};" for net in sorted(made)]
    end = text.rindex("endmodule")
    text = text[:end] + "\n".join(wires + added) + "\n" + text[end:]
    (results(level) / "1_2_yosys_patched.v").write_text(text)


def check(level, start):
    folder = results(level)
    before = Netlist(start / "6_final.v")
    after = Netlist(folder / "6_final.v")

    # pins joined to another net, and the registers that they reach
    old = {(name, pin): net for name, (kind, pins) in before.cells.items() for pin, net in pins.items()}
    rewired = [(name, pin) for name, (kind, pins) in after.cells.items() for pin, net in pins.items()
               if pin not in OUTPUT_PINS and old.get((name, pin)) != net]
    reached = set()
    stack = []
    for name, pin in rewired:
        kind, pins = after.cells[name]
        if kind.startswith(("DFF", "SDF")):
            if pin == "D":
                reached.add(name)
        elif not STATE.match(kind):
            stack += [net for each, net in pins.items() if each in OUTPUT_PINS]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in after.loads.get(net, []):
            kind, pins = after.cells[name]
            if kind.startswith(("DFF", "SDF")):
                if pin == "D":
                    reached.add(name)
            elif not STATE.match(kind):
                stack += [other for each, other in pins.items() if each in OUTPUT_PINS]
    if not reached:
        raise SystemExit(f"{level}: the change reaches no register")

    libraries = " ".join(variable(level, "LIB_FILES"))
    synthesized = Netlist(flatten(level, folder / "1_2_yosys.v", folder / "eco_synth_flat.v", libraries))
    patch(level, flatten(level, start / "1_2_yosys.v", folder / "eco_synth_a_flat.v", libraries), after, rewired)

    # a used spare flop stands for the one register that revision B adds
    rename = {}
    added = [name for reg, name in synthesized.registers.items() if reg not in after.registers]
    spares = [name for name in reached if name.startswith("spare_")]
    if len(added) != len(spares):
        raise SystemExit(f"{level}: registers added {added}, spare flops used {spares}")
    for spare, name in zip(spares, added):
        rename[spare] = register(name)
        print(f"{level}: {spare} is {register(name)}")
    targets = {register(name): name for name in reached}
    for name in targets:
        if rename.get(targets[name], name) not in synthesized.registers:
            raise SystemExit(f"{level}: register {name} is not in the synthesized netlist")

    ports = set()
    gate_wires, gate_body = cone_module(after, sorted(targets.values()), rename, ports)
    gold_targets = [synthesized.registers[rename.get(name, reg)] for reg, name in sorted(targets.items())]
    gold_wires, gold_body = cone_module(synthesized, gold_targets, {}, ports)
    outputs = sorted("out." + rename.get(name, reg) for reg, name in targets.items())
    text = []
    for module, wires, body in (("gate", gate_wires, gate_body), ("gold", gold_wires, gold_body)):
        names = sorted(ports) + outputs
        text.append(f"module {module} ({', '.join(verilog_name(name) for name in names)});")
        text += [f"  input {verilog_name(name)};" for name in sorted(ports)]
        text += [f"  output {verilog_name(name)};" for name in outputs]
        text += [f"  wire {verilog_name(net)};" for net in sorted(wires - ports)]
        text += body + ["endmodule", ""]
    cones = folder / "eco_cones.v"
    cones.write_text("\n".join(text))
    cells = " ".join(name for name in libraries.split() if "fakeram" not in name)
    script = (f"read_liberty -ignore_miss_func {cells}; read_verilog {cones}; "
              "miter -equiv -flatten -make_assert gold gate miter; hierarchy -top miter; sat -verify -prove-asserts miter")
    log = folder / "eco_cones.log"
    with log.open("w") as stream:
        result = subprocess.run(["yosys", "-p", script], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        raise SystemExit(f"{level}: the cones of {len(targets)} changed registers differ from synthesis, see {log}")
    print(f"{level}: {len(rewired)} pins rewired, cones of {len(targets)} registers equal synthesis ({log})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=PARTITIONS + ["rte"])
    parser.add_argument("step", choices=["synth", "eco", "check", "abstract", "gds"])
    parser.add_argument("--start", type=Path, help="revision A's routed results, by default those of the flow")
    parser.add_argument("--force", action="store_true")
    arguments = parser.parse_args()
    start = (arguments.start or stage.results(arguments.level)).resolve()
    if arguments.step == "synth":
        synth(arguments.level, arguments.force)
    elif arguments.step == "eco":
        eco(arguments.level, start, arguments.force)
    elif arguments.step == "check":
        check(arguments.level, start)
    elif arguments.step == "abstract":
        abstract(arguments.level, arguments.force)
    else:
        top(start, arguments.force)


if __name__ == "__main__":
    sys.exit(main())
