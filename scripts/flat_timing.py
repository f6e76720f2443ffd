#!/usr/bin/env python3
# python3 scripts/flat_timing.py [--level rte|rte_slice|rte_planner], from the project's root

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_timing.tcl"

# limits, each can be replaced by --limits FILE or --limit NAME=VALUE
LIMITS = {
    # Chiastolite-RTE requirements, Targets: insertion delay at most 590 ps to every flop and SRAM clock pin
    "insertion_ps": 590.0,
    # Chiastolite-RTE requirements, Targets: skew at most 100 ps
    "skew_ps": 100.0,
    # Chiastolite-RTE requirements, Clocks: all targets hold at SS with OCV, and hold is also checked at FF
    "setup_slack_ps": 0.0,
    "hold_slack_ps": 0.0,
    # this script's own: a loaded net without parasitics or a level without a measured sink means wrong inputs
    "unannotated_drivers": 0,
    "sinks_per_level": 1,
}

PARTITIONS = {
    "rte": [("u_slice0", "rte_slice"), ("u_slice1", "rte_slice"), ("u_slice2", "rte_slice"),
            ("u_slice3", "rte_slice"), ("u_planner", "rte_planner")],
    "rte_slice": [],
    "rte_planner": [],
}
# SRAM clock pins at each level: eight in a slice, two in the planner
SRAM_PINS = {"rte": 34, "rte_slice": 8, "rte_planner": 2}
MODES = ("func", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}

# ASAP7 NLDM views, named as in the platform's config.mk
VOLTAGE_THRESHOLDS = ("LVT", "RVT", "SLVT")
CELL_GROUPS = (("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
               ("SEQ", "220123.lib"), ("SIMPLE", "211120.lib.gz"))
# typical-only views, read at both corners with a 10% cell derate
SRAMS = ("fakeram_256x128", "fakeram_256x64")


class Failure(Exception):
    pass


def liberty_files(corner):
    directory = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
    files = [directory / f"asap7sc7p5t_{group}_{threshold}_{CORNERS[corner]}_nldm_{stamp}"
             for threshold in VOLTAGE_THRESHOLDS for group, stamp in CELL_GROUPS]
    files += [directory / f"{name}.lib" for name in SRAMS]
    for path in files:
        if not path.is_file():
            raise Failure(f"Liberty file {path} is missing")
    return files


def read_limits(args):
    limits = dict(LIMITS)
    overrides = {}
    if args.limits:
        overrides.update(tomllib.loads(Path(args.limits).read_text()))
    for item in args.limit:
        name, _, value = item.partition("=")
        overrides[name] = float(value)
    for name, value in overrides.items():
        if name not in LIMITS:
            raise Failure(f"unknown limit {name}; known: {', '.join(LIMITS)}")
        limits[name] = float(value)
    return limits


# SPEF reading

UNITS = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def unit_value(text):
    number, unit = text.split()
    return float(number) * UNITS[unit.upper()]


def unescape(name):
    return name.replace("\\", "")


class Spef:
    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = []
        self.names = {}
        self.units = {}
        self.stream = open(path)
        self._read_head()

    def resolve(self, token):
        if token.startswith("*") and token[1:2].isdigit():
            key, colon, rest = token.partition(":")
            if key not in self.names:
                raise Failure(f"{self.path}: {key} is not in the name map")
            return self.names[key] + colon + rest
        return token

    def _read_head(self):
        section = "header"
        self.pending = None
        for line in self.stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "*D_NET":
                self.pending = line
                return
            if words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = words[0]
                continue
            if section == "header":
                self.header.append(line.rstrip("\n"))
                if words[0] in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
                    self.units[words[0]] = " ".join(words[1:])
            elif section == "*NAME_MAP":
                self.names[words[0]] = words[1]
            elif section == "*PORTS":
                self.ports.append(" ".join([self.resolve(words[0])] + words[1:]))

    def nets(self):
        while self.pending is not None:
            words = self.pending.split()
            net = {"name": self.resolve(words[1]), "total": float(words[2]), "conn": [], "cap": [], "res": []}
            self.pending = None
            section = None
            for line in self.stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "*END":
                    break
                if words[0] in ("*CONN", "*CAP", "*RES"):
                    section = words[0][1:].lower()
                    continue
                if section == "conn":
                    net["conn"].append([words[0], self.resolve(words[1])] + words[2:])
                elif section == "cap":
                    net["cap"].append([self.resolve(word) for word in words[1:-1]] + [words[-1]])
                elif section == "res":
                    net["res"].append([self.resolve(words[1]), self.resolve(words[2]), words[3]])
            yield net
            for line in self.stream:
                if line.startswith("*D_NET"):
                    self.pending = line
                    break
        self.stream.close()


def port_nets(path):
    spef = Spef(path)
    found = {}
    for net in spef.nets():
        ports = [unescape(entry[1]) for entry in net["conn"] if entry[0] == "*P"]
        if len(ports) > 1:
            raise Failure(f"{path}: net {net['name']} joins ports {', '.join(ports)}, which stitching cannot split")
        if ports:
            found[ports[0]] = net
    return spef.units, found


# OpenSTA keeps the parasitics of a net that crosses a partition edge in two networks (the top's
# and the partition's) and times the net from the top's alone, which ends at the partition pin.
# The partition side of every such net is therefore copied into the top's net.
def stitch(top_spef, partitions, target):
    modules = {}
    for instance, (module, path) in partitions.items():
        if module not in modules:
            modules[module] = port_nets(path)
    spef = Spef(top_spef)
    scale = {}
    for module, (units, _) in modules.items():
        try:
            scale[module] = {key: unit_value(units[key]) / unit_value(spef.units[key]) for key in ("*C_UNIT", "*R_UNIT")}
        except (KeyError, ValueError):
            raise Failure(f"cannot compare the units of {module} parasitics {units} with the top's {spef.units}")

    stitched = 0
    with open(target, "w") as out:
        out.write("\n".join(spef.header) + "\n\n*PORTS\n")
        out.write("".join(port + "\n" for port in spef.ports))
        for net in spef.nets():
            name = net["name"]
            prefix = unescape(name) + ":"
            used = [int(node.rpartition(":")[2]) for entry in net["cap"] + net["res"] for node in entry[:-1]
                    if unescape(node).startswith(prefix) and node.rpartition(":")[2].isdigit()]
            counter = iter(range(max(used, default=0) + 1, 1 << 30))
            joints = {}
            conn, cap, res = [], [], []
            total = net["total"]

            for entry in net["conn"]:
                instance = unescape(entry[1]).partition(":")[0]
                if entry[0] == "*I" and instance in partitions:
                    joints[unescape(entry[1])] = f"{name}:{next(counter)}"
                else:
                    conn.append(entry)

            def top_node(node):
                return joints.get(unescape(node), node)

            cap += [[top_node(node) for node in entry[:-1]] + [entry[-1]] for entry in net["cap"]]
            res += [[top_node(entry[0]), top_node(entry[1]), entry[2]] for entry in net["res"]]

            for joint, node in list(joints.items()):
                instance, _, pin = joint.partition(":")
                module = partitions[instance][0]
                inner = modules[module][1].get(pin)
                if inner is None:
                    continue
                own = unescape(inner["name"]) + ":"
                renamed = {}

                def inner_node(word):
                    plain = unescape(word)
                    if plain == pin:
                        return node
                    if plain.startswith(own) and plain[len(own):].isdigit():
                        if plain not in renamed:
                            renamed[plain] = f"{name}:{next(counter)}"
                        return renamed[plain]
                    # the partition's netlist is flat, so a slash inside its names is part of the name
                    inside, colon, pin_name = word.rpartition(":")
                    if not colon:
                        inside, pin_name = word, ""
                    inside = re.sub(r"(?<!\\)/", r"\\/", inside)
                    return f"{instance}/{inside}{colon}{pin_name}"

                farads, ohms = scale[module]["*C_UNIT"], scale[module]["*R_UNIT"]
                conn += [[entry[0], inner_node(entry[1])] + entry[2:] for entry in inner["conn"] if entry[0] == "*I"]
                # Coupling to the partition's other nets is grounded at this net's node, as OpenSTA does
                # by default, so that the other node needs no name at the top.
                pins = {unescape(entry[1]) for entry in inner["conn"]}
                for entry in inner["cap"]:
                    nodes = [word for word in entry[:-1] if unescape(word) in pins
                             or unescape(word).startswith(own) and unescape(word)[len(own):].isdigit()]
                    if not nodes:
                        raise Failure(f"a capacitor of {module} net {inner['name']} touches none of its nodes")
                    cap.append([inner_node(nodes[0]), f"{float(entry[-1]) * farads:.6g}"])
                res += [[inner_node(entry[0]), inner_node(entry[1]), f"{float(entry[2]) * ohms:.6g}"]
                        for entry in inner["res"]]
                total += inner["total"] * farads
                stitched += 1

            out.write(f"\n*D_NET {name} {total:.6g}\n*CONN\n")
            out.write("".join(" ".join(entry) + "\n" for entry in conn))
            out.write("*CAP\n")
            out.write("".join(f"{index} {' '.join(entry)}\n" for index, entry in enumerate(cap, 1)))
            out.write("*RES\n")
            out.write("".join(f"{index} {' '.join(entry)}\n" for index, entry in enumerate(res, 1)))
            out.write("*END\n")
    return stitched


# sessions

def run_session(command, environment, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sta.log"
    (folder / "command.sh").write_text(
        "".join(f"export {key}='{value}'\n" for key, value in environment.items() if key.startswith("FLAT_"))
        + " ".join(command) + "\n")
    started = time.time()
    with open(log, "w") as stream:
        try:
            status = subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    results = defaultdict(list)
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("flat: "):
            words = line.split()
            results[words[1]].append(words[2:])
    results["warnings"] = [line for line in log.read_text(errors="replace").splitlines()
                           if line.startswith("Warning") and ".lib" not in line]
    results["status"] = status
    results["seconds"] = round(time.time() - started)
    return results


def read_sinks(path, level, partitions):
    level_of = {instance: module for instance, module in partitions}
    sinks = []
    for line in path.read_text().splitlines():
        pin, cell, clock, arrival, kind = line.split("\t")
        instance = pin.split("/")[0]
        owner = instance if instance in level_of else level
        sinks.append({"pin": pin, "clock": clock, "arrival": None if arrival == "-" else float(arrival),
                      "kind": kind, "cell": cell, "level": level_of.get(instance, level), "owner": owner})
    return sinks


# The top's SDC carries no exception for the crossings inside a partition, since its abstract hides
# them. A flat run therefore adds every exception of the partition's own SDC that names clocks alone.
# Exceptions on partition ports cannot be moved to the top and are only listed.
EXCEPTION = re.compile(r"^\s*(set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\b")


def partition_exceptions(modules, mode, target):
    carried, left = [], []
    for module in modules:
        for line in (ROOT / "constraints" / module / f"{mode}.sdc").read_text().splitlines():
            if not EXCEPTION.match(line):
                continue
            objects = re.findall(r"\[(get_\w+)", line)
            entry = (module, line.strip())
            if objects and set(objects) == {"get_clocks"}:
                if line.strip() not in (text for _, text in carried):
                    carried.append(entry)
            else:
                left.append(entry)
    target.write_text("".join(text + "\n" for _, text in carried))
    return carried, left


def slew_applies(sdc_files):
    for path in sdc_files:
        for line in Path(path).read_text().splitlines():
            code = line.split("#")[0]
            if "set_max_transition" in code and "-clock_path" in code:
                return True
    return False


def main():
    parser = argparse.ArgumentParser(description="flat timing of every level together, from routed netlists and parasitics")
    parser.add_argument("--level", default="rte", choices=sorted(PARTITIONS))
    parser.add_argument("--results", default="build/flow/{level}/results/asap7/{level}/base",
                        help="folder of each level's 6_final.v and 6_final.spef, with {level}")
    parser.add_argument("--out", help="default build/flat/LEVEL")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of one mode in place of constraints/LEVEL/MODE.sdc")
    parser.add_argument("--limits", help="TOML file of limits, with the names of the table in this script")
    parser.add_argument("--limit", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    os.chdir(ROOT)
    level = args.level
    partitions = PARTITIONS[level]
    out = Path(args.out or f"build/flat/{level}").absolute()
    out.mkdir(parents=True, exist_ok=True)
    limits = read_limits(args)

    sdc = {mode: ROOT / "constraints" / level / f"{mode}.sdc" for mode in MODES}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if mode not in MODES:
            raise Failure(f"unknown mode {mode}")
        sdc[mode] = Path(path).absolute()
    for path in sdc.values():
        if not path.is_file():
            raise Failure(f"constraints {path} are missing")

    # inputs
    data = {name: Path(args.results.format(level=name)).absolute() for name in {level, *(m for _, m in partitions)}}
    netlists, parasitics = {}, {}
    for name, folder in data.items():
        netlists[name] = folder / "6_final.v"
        parasitics[name] = folder / "6_final.spef"
        for path in (netlists[name], parasitics[name]):
            if not path.is_file():
                raise Failure(f"{path} is missing")
    print(f"level {level}")
    for name in sorted(data):
        for path in (netlists[name], parasitics[name]):
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime(path.stat().st_mtime))
            print(f"  {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}  {stamp}")
    for mode in MODES:
        print(f"  {sdc[mode].relative_to(ROOT) if sdc[mode].is_relative_to(ROOT) else sdc[mode]}")

    if partitions:
        stitched = out / f"{level}_stitched.spef"
        count = stitch(parasitics[level], {instance: (module, parasitics[module]) for instance, module in partitions},
                       stitched)
        print(f"stitched {count} partition nets into the top's parasitics ({stitched.name})")
        spef_reads = [item for instance, module in partitions for item in (instance, parasitics[module])]
        spef_reads += ["-", stitched]
    else:
        spef_reads = ["-", parasitics[level]]

    modules = list(dict.fromkeys(module for _, module in partitions))
    extra = {}
    for mode in MODES:
        extra[mode] = out / f"{mode}_partition_exceptions.sdc"
        carried, left = partition_exceptions(modules, mode, extra[mode])
        for module, text in carried:
            print(f"{mode}: added from {module}: {text}")
        for module, text in left:
            print(f"{mode}: not added from {module} (names a partition port): {text}")

    # sessions, one for each corner and mode
    sessions = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for corner in CORNERS:
            environment = dict(os.environ)
            environment.update({
                "TMPDIR": "/tmp",
                "FLAT_TOP": level,
                "FLAT_LIBERTY": " ".join(str(path) for path in liberty_files(corner)),
                "FLAT_NETLISTS": " ".join(str(netlists[name]) for name in modules + [level]),
                "FLAT_PARTITIONS": " ".join(f"{instance} {module}" for instance, module in partitions),
                "FLAT_SPEF": " ".join(str(item) for item in spef_reads),
                "FLAT_TYPICAL_ONLY": " ".join(SRAMS),
            })
            for mode in MODES:
                folder = out / f"{corner}_{mode}"
                session = dict(environment, FLAT_SDC=f"{sdc[mode]} {extra[mode]}", FLAT_OUT=str(folder))
                command = ["sta", "-no_splash", "-threads", "1", "-exit", str(SCRIPT)]
                sessions[corner, mode] = pool.submit(run_session, command, session, folder, args.timeout)
        sessions = {key: future.result() for key, future in sessions.items()}

    faults = []
    rows = []

    def judge(name, value, limit, passed, note=""):
        rows.append((name, value, limit, "pass" if passed else "FAIL", note))
        if not passed:
            faults.append(name)

    for (corner, mode), result in sessions.items():
        tag = f"{corner} {mode}"
        if not result.get("done"):
            log = out / f"{corner}_{mode}" / "sta.log"
            tail = log.read_text(errors="replace").splitlines()[-5:]
            faults.append(f"{tag}: session ended without results (status {result['status']})")
            print(f"{tag}: session did not finish (status {result['status']}), from {log}:")
            print("".join(f"    {line}\n" for line in tail), end="")
            continue
        for entry in result.get("black_box", []):
            faults.append(f"{tag}: {entry[0]} ({entry[1]}) has no Liberty view")
        unannotated, loaded, partial = (int(word) for word in result["annotation"][0])
        judge(f"{tag} loaded drivers not fully annotated", loaded + partial,
              f"<= {limits['unannotated_drivers']:.0f}", loaded + partial <= limits["unannotated_drivers"],
              f"{loaded} unannotated, {partial} partly; {unannotated - loaded} without loads")
        slacks = {entry[0]: entry[1:] for entry in result["slack"]}
        worst = {entry[0]: entry[1:] for entry in result.get("worst", [])}
        for check in ("setup", "hold"):
            if slacks.get(check, ["none"])[0] == "none":
                faults.append(f"{tag} {check}: no constrained path")
                rows.append((f"{tag} {check} slack (ps)", "none", "", "FAIL", "no constrained path"))
                continue
            slack, failing, total = float(slacks[check][0]), int(slacks[check][1]), float(slacks[check][2])
            limit = limits[f"{check}_slack_ps"]
            start, end, _ = worst[check]
            judge(f"{tag} {check} slack (ps)", f"{slack:.1f}", f">= {limit:.0f}", slack >= limit,
                  f"{failing} failing, TNS {total:.1f}; {start} -> {end}")

    # clock arrival at the sinks
    measured = {}
    for corner in CORNERS:
        result = sessions[corner, "func"]
        path = out / f"{corner}_func" / "sinks.tsv"
        if result.get("done") and path.is_file():
            measured[corner] = read_sinks(path, level, partitions)
    levels = [level] + list(dict.fromkeys(module for _, module in partitions))
    counts = defaultdict(int)
    srams = defaultdict(int)
    spans = {}
    if "slow" not in measured:
        faults.append("slow func: no clock arrivals")
    else:
        sinks = measured["slow"]
        blind = [sink for sink in sinks if sink["arrival"] is None or sink["kind"] != "prop"]
        for sink in blind[:10]:
            print(f"  sink without a propagated clock: {sink['pin']}")
        judge("slow func sinks without a propagated clock", len(blind), "0", not blind)
        for sink in sinks:
            if sink["arrival"] is not None:
                key = sink["level"], sink["owner"], sink["clock"]
                counts[key] += 1
                srams[key] += sink["cell"] == "sram"
                earliest, latest = spans.get(key, (sink["arrival"], sink["arrival"]))
                spans[key] = min(earliest, sink["arrival"]), max(latest, sink["arrival"])
        print("clock sinks at slow func: level, instance, clock, sinks, SRAM clock pins among them, "
              "earliest and latest arrival (ps)")
        for key in sorted(counts):
            print(f"  {key[0]:<12} {key[1]:<12} {key[2]:<9} {counts[key]:>6} {srams[key]:>3} "
                  f"{spans[key][0]:>7.1f} {spans[key][1]:>7.1f}")
        for name in levels:
            total = sum(count for key, count in counts.items() if key[0] == name)
            judge(f"sinks in {name}", total, f">= {limits['sinks_per_level']:.0f}", total >= limits["sinks_per_level"])

    for corner, sinks in measured.items():
        timed = [sink for sink in sinks if sink["arrival"] is not None]
        for clock in sorted({sink["clock"] for sink in timed}):
            group = [sink for sink in timed if sink["clock"] == clock]
            latest = max(group, key=lambda sink: sink["arrival"])
            earliest = min(group, key=lambda sink: sink["arrival"])
            skew = latest["arrival"] - earliest["arrival"]
            judge(f"{corner} func {clock} insertion (ps)", f"{latest['arrival']:.1f}",
                  f"<= {limits['insertion_ps']:.0f}", latest["arrival"] <= limits["insertion_ps"], latest["pin"])
            judge(f"{corner} func {clock} skew (ps)", f"{skew:.1f}", f"<= {limits['skew_ps']:.0f}",
                  skew <= limits["skew_ps"], f"earliest {earliest['arrival']:.1f} at {earliest['pin']}")
        timed_srams = sum(1 for sink in timed if sink["cell"] == "sram")
        judge(f"{corner} func SRAM clock pins timed", timed_srams, f"= {SRAM_PINS[level]}",
              timed_srams == SRAM_PINS[level])

    if slew_applies(sdc.values()):
        faults.append("clock-path slew: the SDC limits it, and this script does not measure it")
        rows.append(("clock-path slew", "not measured", "", "FAIL", "set_max_transition -clock_path is set"))
    else:
        rows.append(("clock-path slew", "n/a", "", "n/a",
                     "no set_max_transition -clock_path in " + ", ".join(path.name for path in sdc.values())))

    width = max(len(row[0]) for row in rows)
    print()
    for name, value, limit, verdict, note in rows:
        print(f"{name:<{width}}  {value!s:>10}  {limit:>7}  {verdict:<4}  {note}")
    for (corner, mode), result in sessions.items():
        print(f"session {corner} {mode}: {result['seconds']} s, reports in {out.name}/{corner}_{mode}")
    warnings = sorted({re.sub(r" line \d+,", "", line) for result in sessions.values() for line in result["warnings"]})
    for line in warnings[:20]:
        print(f"sta: {line}")
    if len(warnings) > 20:
        print(f"sta: {len(warnings) - 20} more warnings in the logs")
    for fault in faults:
        if not any(row[0] == fault for row in rows):
            print(f"fault: {fault}")
    print(f"FLAT TIMING {'FAIL' if faults else 'PASS'} ({level})")
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"flat_timing: {failure}")
        print("FLAT TIMING FAIL")
        sys.exit(1)
