# measure inside OpenROAD: openroad -python -exit -no_splash -no_init scripts/block_metrics.py --level LEVEL
# compare written tables with plain python3: scripts/block_metrics.py --table A.tsv B.tsv, or --check A.tsv

import argparse
import json
import os
import re
import sys
import traceback
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PARTITIONS = ("rte_slice", "rte_planner")
LEVELS = PARTITIONS + ("rte",)

# run 22 (release 1.1), revision A, clock power on the sign-off workload
RELEASE_CLOCK_POWER_MW = {"rte_slice": 2.811092368830592, "rte_planner": 1.7671130612727792}
RELEASE_WORKLOAD_NS = 9419.184

# targets at each partition
HOLD_LINK_LIMIT_PCT = 5.0
CLOCK_POWER_CUT = 0.2

PHYSICAL = ("FILLER", "DECAP", "TAPCELL")
BUFFER = re.compile(r"(BUF|HB)")
SEQUENTIAL = re.compile(r"(SDF|DFF|DHL|DLL)")
# The flow names every hold cell it inserts: repair_timing's hold<N>, hold_fix_<N> from
# flow/common/hold_fix.tcl and input_hold_<round>_<N> from flow/common/input_hold.tcl. In run 22
# every HB cell carries one of these names and a few hold<N> are plain buffers, so the name decides
# among buffers and delay cells, and a buffer of any other name (place, wire, input) is no hold cell.
HOLD_NAMES = (("repair", re.compile(r"hold\d+$")), ("fix", re.compile(r"hold_fix_\d+$")),
              ("input", re.compile(r"input_hold_\d+_\d+$")))
CLOCK_GROUPS = (("BUFx*f", re.compile(r"BUFx\d+f_")), ("BUFx*", re.compile(r"BUFx\d+_")),
                ("INV", re.compile(r"(INV|CKINV)")), ("ICG", re.compile(r"ICG")))
REPORT_KEYS = ("clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw",
               "macro_power_mw", "power_mw", "workload_ns", "cell_area_um2", "die_area_um2", "placed_cells",
               "setup_slack_ns", "hold_slack_ns")
FLAT_CORNERS = ("slow", "fast")

LABELS = {
    "level": "level",
    "instances": "instances, fill, tap and decap aside",
    "standard_cells": "standard cells, macros and partitions aside",
    "scan_flops": "scan flops (SDFH)",
    "scan_links": "scan links",
    "links_with_hold": "scan links with a hold cell",
    "links_with_hold_pct": "scan links with a hold cell (%)",
    "links_hold_1": "with one hold cell",
    "links_hold_2": "with two",
    "links_hold_3": "with three or more",
    "links_buffered": "scan links through any buffer",
    "unlinked_si": "SI pins fed by no scan link",
    "hold_cells": "hold cells",
    "hold_cells_repair": "of them repair_timing's (hold<N>)",
    "hold_cells_fix": "of them hold_fix",
    "hold_cells_input": "of them input_hold",
    "hold_cells_si": "hold cells reaching an SI pin",
    "clock_loads": "clock dummy loads (clkload)",
    "clock_power_mw": "clock power (mW)",
    "sequential_power_mw": "sequential power (mW)",
    "combinational_power_mw": "combinational power (mW)",
    "leakage_power_mw": "leakage power (mW)",
    "macro_power_mw": "macro power (mW)",
    "power_mw": "total power (mW)",
    "workload_ns": "power workload (ns)",
    "cell_area_um2": "cell area (um2)",
    "die_area_um2": "die area (um2)",
    "placed_cells": "sign-off placed cells",
    "setup_slack_ps": "setup slack (ps)",
    "hold_slack_ps": "hold slack (ps)",
}


class Failure(Exception):
    pass


def is_hold_cell(inst):
    if not BUFFER.match(inst.getMaster().getName()):
        return None
    name = inst.getName().rsplit("/", 1)[-1]
    return next((kind for kind, pattern in HOLD_NAMES if pattern.match(name)), None)


def drivers(net):
    found = [("port", bterm.getName()) for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    found += [("pin", iterm) for iterm in net.getITerms() if iterm.isOutputSignal()]
    return found


def trace_link(si, scan):
    """Hold cells and buffers between an SI pin and the scan output that feeds it, or None."""
    net = si.getNet()
    holds, buffers = 0, 0
    for _ in range(64):
        if net is None:
            return None
        sources = drivers(net)
        if len(sources) != 1:
            return None
        kind, source = sources[0]
        if kind == "port":
            return (holds, buffers) if source.startswith("scan_in") else None
        inst = source.getInst()
        pin = source.getMTerm().getName()
        if inst.getMaster().isBlock():
            return (holds, buffers) if pin.startswith("scan_out") else None
        if inst.getName() in scan:
            return (holds, buffers) if pin == "QN" else None
        if not BUFFER.match(inst.getMaster().getName()):
            return None
        buffers += 1
        holds += is_hold_cell(inst) is not None
        net = inst.findITerm("A").getNet()
    return None


def reaches_si(inst, scan):
    queue = [inst.findITerm("Y").getNet()]
    for net in queue:
        if net is None or len(queue) > 256:
            continue
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            if load.getName() in scan and iterm.getMTerm().getName() == "SI":
                return True
            if BUFFER.match(load.getMaster().getName()):
                queue.append(load.findITerm("Y").getNet())
    return False


def clock_nets(block):
    """Nets from every clock pin back to the clock ports, then forward through every buffer,
    inverter and gate that they feed, so that a leaf driving only a dummy load is on the tree too."""
    nets = {}
    queue = [iterm.getNet() for inst in block.getInsts() for iterm in inst.getITerms()
             if iterm.getMTerm().getSigType() == "CLOCK" and iterm.isInputSignal() and iterm.getNet() is not None]
    while queue:
        net = queue.pop()
        if net.getName() in nets:
            continue
        nets[net.getName()] = net
        for kind, source in drivers(net):
            if kind == "pin" and not source.getInst().getMaster().isBlock():
                inst = source.getInst()
                feed = inst.findITerm("A") or inst.findITerm("CLK")
                if feed is not None and feed.getNet() is not None:
                    queue.append(feed.getNet())

    queue = list(nets.values())
    while queue:
        net = queue.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not iterm.isInputSignal() or inst.getMaster().isBlock() or SEQUENTIAL.match(inst.getMaster().getName()):
                continue
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None and output.getNet().getName() not in nets:
                    nets[output.getNet().getName()] = output.getNet()
                    queue.append(output.getNet())
    return set(nets)


def measure_layout(path):
    try:
        import odb
    except ImportError:
        raise Failure("measuring needs OpenROAD's python (openroad -python -exit -no_splash -no_init)")

    if not path.is_file():
        raise Failure(f"no final database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()
    figures = {}

    # Instances count as in the final netlist, fill, tap and decap aside. Without the macros or
    # partitions they are the cells that sign-off reports as placed_cells.
    insts = [inst for inst in block.getInsts()
             if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")
             and not inst.getMaster().getName().startswith(PHYSICAL)]
    figures["instances"] = len(insts)
    figures["standard_cells"] = sum(1 for inst in insts if not inst.getMaster().isBlock())

    # scan links
    scan = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("SDFH")}
    figures["scan_flops"] = len(scan)
    if not scan:
        raise Failure(f"{path} holds no scan flop")
    links = []
    unlinked = 0
    for name in scan:
        si = block.findInst(name).findITerm("SI")
        link = trace_link(si, scan) if si is not None else None
        if link is None:
            unlinked += 1
        else:
            links.append(link)
    if not links:
        raise Failure(f"{path}: no SI pin is fed by a scan output or a scan-in port")
    held = Counter(min(holds, 3) for holds, _ in links)
    figures["scan_links"] = len(links)
    figures["links_with_hold"] = held[1] + held[2] + held[3]
    figures["links_with_hold_pct"] = 100.0 * figures["links_with_hold"] / len(links)
    figures["links_hold_1"] = held[1]
    figures["links_hold_2"] = held[2]
    figures["links_hold_3"] = held[3]
    figures["links_buffered"] = sum(1 for _, buffers in links if buffers)
    figures["unlinked_si"] = unlinked

    # hold cells
    kinds = Counter()
    at_si = 0
    for inst in insts:
        kind = is_hold_cell(inst)
        if kind:
            kinds[kind] += 1
            at_si += reaches_si(inst, scan)
    figures["hold_cells"] = sum(kinds.values())
    for kind, _ in HOLD_NAMES:
        figures[f"hold_cells_{kind}"] = kinds[kind]
    figures["hold_cells_si"] = at_si

    # clock cells; the dummy loads are counted apart from the tree
    nets = clock_nets(block)
    masters = Counter()
    groups = Counter()
    loads = 0
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock() or SEQUENTIAL.match(master.getName()) or not any(
                iterm.isInputSignal() and iterm.getNet() is not None and iterm.getNet().getName() in nets
                for iterm in inst.getITerms()):
            continue
        if inst.getName().rsplit("/", 1)[-1].startswith("clkload"):
            loads += 1
            continue
        cell = re.sub(r"_ASAP7_75t_\w+$", "", master.getName())
        masters[cell] += 1
        group = next((label for label, pattern in CLOCK_GROUPS if pattern.match(master.getName())), "other")
        groups[group] += 1
    for label, _ in CLOCK_GROUPS + (("other", None),):
        figures[f"clock_{label}"] = groups[label]
    for cell in sorted(masters):
        figures[f"clock_cell_{cell}"] = masters[cell]
    figures["clock_loads"] = loads
    return figures


def read_report(path, level):
    if not path.is_file():
        raise Failure(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Failure(f"{path} is not JSON: {error}")
    if report.get("top") != level:
        raise Failure(f"{path} signs off {report.get('top')}, not {level}")
    if "figures" not in report:
        raise Failure(f"{path} has no figures")
    missing = [key for key in REPORT_KEYS if key not in report["figures"]]
    if missing:
        raise Failure(f"{path} lacks {', '.join(missing)}")
    figures = {}
    for key in REPORT_KEYS:
        value = report["figures"][key]
        if not isinstance(value, (int, float)):
            raise Failure(f"{path}: {key} is {value!r}")
        if key.endswith("_slack_ns"):
            figures[key.replace("_ns", "_ps")] = 1000.0 * value
        else:
            figures[key] = value
    return report.get("name", level), figures


def read_flat(folder):
    figures = {}
    for corner in FLAT_CORNERS:
        path = folder / f"{corner}_func" / "sinks.tsv"
        if not path.is_file():
            raise Failure(f"no clock sinks {path}")
        arrivals = {}
        for number, line in enumerate(path.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 5 or not re.fullmatch(r"-|-?\d+(\.\d+)?", fields[3]):
                raise Failure(f"{path} line {number}: cannot read '{line}'")
            if fields[3] == "-" or fields[4] != "prop":
                raise Failure(f"{path} line {number}: {fields[0]} has no propagated clock arrival")
            arrivals.setdefault(fields[2], []).append(float(fields[3]))
        if not arrivals:
            raise Failure(f"{path} has no timed sink")
        for clock in sorted(arrivals):
            figures[f"flat_{clock}_{corner}_insertion_ps"] = max(arrivals[clock])
            figures[f"flat_{clock}_{corner}_skew_ps"] = max(arrivals[clock]) - min(arrivals[clock])
    return figures


def label(key):
    if key in LABELS:
        return LABELS[key]
    match = re.fullmatch(r"clock_cell_(\w+)", key)
    if match:
        return f"clock cells {match.group(1)}"
    match = re.fullmatch(r"clock_(.+)", key)
    if match:
        return f"clock cells {match.group(1)}, all"
    match = re.fullmatch(r"flat_(\w+)_(slow|fast)_(insertion|skew)_ps", key)
    if match:
        return f"flat {match.group(1)} {match.group(3)}, {match.group(2)} (ps)"
    return key


def text(value):
    if isinstance(value, str):
        return value
    if isinstance(value, int):
        return f"{value:,}"
    if abs(value) >= 100:
        return f"{value:,.1f}"
    return f"{value:.3f}" if abs(value) < 10 else f"{value:.2f}"


def write_tsv(path, figures):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w") as stream:
        for key, value in figures.items():
            stream.write(f"{key}\t{value!r}\n" if isinstance(value, float) else f"{key}\t{value}\n")


def read_tsv(path):
    if not path.is_file():
        raise Failure(f"no table {path}")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0]:
            raise Failure(f"{path} line {number}: cannot read '{line}'")
        key, value = fields
        if key in ("level", "run"):
            figures[key] = value
            continue
        try:
            figures[key] = int(value) if re.fullmatch(r"-?\d+", value) else float(value)
        except ValueError:
            raise Failure(f"{path} line {number}: {key} is not a number")
    return figures


def check(figures):
    level = figures.get("level")
    if level not in PARTITIONS:
        raise Failure(f"the targets apply at {' and '.join(PARTITIONS)}, not at {level}")
    run = figures.get("run", level)
    needed = ("scan_links", "links_with_hold", "unlinked_si", "clock_power_mw", "workload_ns")
    missing = [key for key in needed if key not in figures]
    if missing:
        raise Failure(f"{run} lacks {', '.join(missing)}")
    links, held = figures["scan_links"], figures["links_with_hold"]
    if links <= 0:
        raise Failure(f"{run} has no scan link")
    # an SI pin behind logic could hide hold cells from the count
    if figures["unlinked_si"]:
        raise Failure(f"{run}: {figures['unlinked_si']} SI pins are fed by no scan output or scan-in port")
    misses = []
    share = 100.0 * held / links
    if share > HOLD_LINK_LIMIT_PCT:
        misses.append(f"{held:,} of {links:,} scan links ({share:.2f}%) pass through a hold cell, over {HOLD_LINK_LIMIT_PCT}%")
    # Clock power follows the activity of the run it was measured on, so a different workload fails.
    if abs(figures["workload_ns"] - RELEASE_WORKLOAD_NS) > 1e-3:
        misses.append(f"power workload is {figures['workload_ns']} ns, not run 22's {RELEASE_WORKLOAD_NS} ns")
    limit = (1.0 - CLOCK_POWER_CUT) * RELEASE_CLOCK_POWER_MW[level]
    if figures["clock_power_mw"] > limit:
        misses.append(f"clock power {figures['clock_power_mw']:.4f} mW is over {limit:.4f} mW, "
                      f"{CLOCK_POWER_CUT:.0%} under run 22's {RELEASE_CLOCK_POWER_MW[level]:.4f} mW")
    return misses


def table(paths):
    runs = [read_tsv(path) for path in paths]
    keys = []
    for figures in runs:
        keys += [key for key in figures if key not in keys and key != "run"]
    lines = [".. list-table::", "   :header-rows: 1", "", "   * - Figure"]
    lines += [f"     - {figures.get('run', path.stem)}" for figures, path in zip(runs, paths)]
    for key in keys:
        lines.append(f"   * - {label(key)}")
        lines += [f"     - {text(figures[key]) if key in figures else '-'}" for figures in runs]
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=LEVELS)
    parser.add_argument("--odb", type=Path, help="default build/flow/LEVEL/results/asap7/LEVEL/base/6_final.odb")
    parser.add_argument("--report", type=Path, help="default build/signoff/LEVEL/report.json")
    parser.add_argument("--flat", type=Path, help="flat timing's folder, with slow_func and fast_func")
    parser.add_argument("--run", help="column title in tables, default the report's configuration")
    parser.add_argument("--tsv", type=Path, help="write the figures to this table")
    parser.add_argument("--check", action="store_true", help="apply the partition targets")
    parser.add_argument("--table", action="store_true", help="print the tables given as a list-table")
    parser.add_argument("tables", nargs="*", type=Path)
    arguments = parser.parse_args()

    if arguments.table:
        if len(arguments.tables) < 2:
            raise Failure("--table needs two or more tables")
        table(arguments.tables)
        return 0

    if arguments.tables:
        if not arguments.check or len(arguments.tables) != 1 or arguments.level:
            raise Failure("a written table is read only by --check, one at a time")
        figures = read_tsv(arguments.tables[0])
    else:
        if not arguments.level:
            raise Failure("--level is needed to measure")
        if arguments.check and arguments.level not in PARTITIONS:
            raise Failure(f"the targets apply at {' and '.join(PARTITIONS)}, not at {arguments.level}")
        level = arguments.level
        odb_path = arguments.odb or ROOT / "build" / "flow" / level / "results" / "asap7" / level / "base" / "6_final.odb"
        report_path = arguments.report or ROOT / "build" / "signoff" / level / "report.json"
        name, report = read_report(report_path, level)
        figures = {"level": level, "run": arguments.run or name}
        figures.update(measure_layout(odb_path))
        figures.update(report)
        if arguments.flat:
            figures.update(read_flat(arguments.flat))
        width = max(len(label(key)) for key in figures)
        for key, value in figures.items():
            print(f"{label(key):<{width}}  {text(value)}")
        if arguments.tsv:
            write_tsv(arguments.tsv, figures)
            print(f"written to {arguments.tsv}")

    if arguments.check:
        misses = check(figures)
        for miss in misses:
            print(f"MISS {figures.get('run', figures['level'])}: {miss}")
        print(f"{figures.get('run', figures['level'])}: targets {'missed' if misses else 'met'}")
        return 1 if misses else 0
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Failure as failure:
        print(f"block_metrics: {failure}")
        status = 1
    except SystemExit as stop:
        status = stop.code if isinstance(stop.code, int) else 1
    except Exception:
        traceback.print_exc()
        status = 1
    # openroad -python drops the exit status of sys.exit
    sys.stdout.flush()
    os._exit(status)
