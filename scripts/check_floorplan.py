# run inside OpenROAD: openroad -python -exit -no_splash scripts/check_floorplan.py --level LEVEL

import argparse
import math
import os
import re
import sys
import tomllib
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "flow"

# floorplan targets of each level
LEVELS = {
    "rte_slice": {
        "utilization": 52.0,
        "chains": {"clk_core": [0, 1, 2, 3]},
        "pins": {"north": ["cmd_*", "ctl_*"], "south": ["lk_*", "clk_core"]},
        "centred": {"clk_core": "south"},
        "band": 75.0,
    },
    "rte_planner": {
        "utilization": 54.0,
        "chains": {"clk_core": [0, 1, 2], "clk_upd": [3]},
        "pins": {"north": ["upd_*", "rsp_*", "clk_upd"]},
        "lanes": True,
        "domains": True,
        "domain_spares": True,
    },
    "rte": {
        "chains": {"clk_core": [20, 21]},
        "pins": {"west": ["lk_*", "flip_*"], "north": ["upd_*", "rsp_*", "clk_upd"], "south": ["clk_core"]},
        "centred": {"clk_core": "south"},
        "outline_ratio": (1.9, 2.3),
        "channel": 12.0,
        "order": ["u_slice0", "u_slice1", "u_planner", "u_slice2", "u_slice3"],
    },
}
UTILIZATION_TOLERANCE = 5.0
# about 1,000 flops a chain, and the planner's update chain of 1,244 that the specification keeps,
# each besides the spare flops that join it
CHAIN_LIMIT = 1100
CHAIN_LIMITS = {("rte_planner", "clk_upd"): 1244}
PIN_REACH = 15.0
KEEP_OUT = 1.08
CLOCK_OFFSET = 5.0
SPARE_FLOOR = 2.0
SPARE_REACH = 15.0
SLVT_LIMIT = 28.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


class Check:
    def __init__(self):
        self.faults = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.faults.append(message)


def config_settings(path, settings=None):
    settings = {} if settings is None else settings
    for line in path.read_text().splitlines():
        include = re.match(r"\s*include\s+\$\(RTE_ROOT\)/(\S+)", line)
        assignment = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if include:
            config_settings(ROOT / include.group(1), settings)
        elif assignment:
            settings[assignment.group(1)] = assignment.group(2).strip()
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBPins()[0].getBBox()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get), box


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def clock_root(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return ""
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return ""
        inst = driver.getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def check_utilization(check, block, level, target):
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    utilization = 100.0 * used / core_area
    check.expect(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% is not within {UTILIZATION_TOLERANCE} points of {target}%")
    return utilization


def check_threshold(check, block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(PHYSICAL)]
    slvt = sum(1 for name in cells if name.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else math.inf
    check.expect(share <= SLVT_LIMIT, f"SLVT cells are {share:.1f}% of {len(cells)}, over {SLVT_LIMIT}%")
    return share, len(cells)


def pin_edge(inst):
    # fakeram pins are on the left edge of the master, so R0 and MX face west
    return "west" if inst.getOrient() in ("R0", "MX") else "east"


def check_macros(check, block, level, keep_out):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    core = block.getCoreArea()
    boxes = [inst.getBBox() for inst in macros]
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"macro {name} is not fixed")
        if not inst.getMaster().getName().startswith("fakeram"):
            continue
        edge = pin_edge(inst)
        if edge == "west":
            gap = box.xMin() - max([other.xMax() for other in boxes if other.xMax() <= box.xMin()
                                    and other.yMin() < box.yMax() and box.yMin() < other.yMax()] + [core.xMin()])
        else:
            gap = min([other.xMin() for other in boxes if other.xMin() >= box.xMax()
                       and other.yMin() < box.yMax() and box.yMin() < other.yMax()] + [core.xMax()]) - box.xMax()
        check.expect(microns(block, gap) >= PIN_REACH,
                     f"macro {name} ({inst.getOrient()}) has its pins {microns(block, gap):.1f} um from the next obstacle")

    if level == "rte_slice":
        check.expect(len(macros) == 8, f"{len(macros)} SRAM macros, not 8")
        columns = {}
        for inst in macros:
            match = re.search(r"g_copy\D*(\d+)\D*g_bank\D*(\d+)", inst.getName())
            if not match:
                check.expect(False, f"macro {inst.getName()} is not a bank of a copy")
                continue
            copy, bank = int(match.group(1)), int(match.group(2))
            box = inst.getBBox()
            # the two copies of a bank face each other across a pin strip, banks 0 and 1 in the north row
            column, row = (bank % 2) * 2 + copy, bank // 2
            wanted = {(0, 0): "MY", (0, 1): "R0", (1, 0): "R180", (1, 1): "MX"}[(row, column % 2)]
            check.expect(inst.getOrient() == wanted,
                         f"copy {copy} bank {bank} is {inst.getOrient()}, not {wanted}")
            if row == 0:
                check.expect(microns(block, core.yMax() - box.yMax()) < 1.0, f"copy {copy} bank {bank} is off the north row")
            else:
                check.expect(microns(block, box.yMin() - core.yMin()) < 1.0, f"copy {copy} bank {bank} is off the south row")
            columns.setdefault(column, []).append((copy, bank, box.xMin()))
        lefts = [sorted({x for _, _, x in columns[column]}) for column in sorted(columns)]
        check.expect(all(len(x) == 1 for x in lefts) and lefts == sorted(lefts),
                     f"macro columns are out of line or out of order: {columns}")
        north = [inst.getBBox().yMin() for inst in macros if re.search(r"g_bank\D*[01]\D", inst.getName())]
        south = [inst.getBBox().yMax() for inst in macros if re.search(r"g_bank\D*[23]\D", inst.getName())]
        if north and south:
            band = microns(block, min(north) - max(south))
            check.expect(abs(band - LEVELS[level]["band"]) <= 2.0, f"central band is {band:.1f} um")

    # keep-outs: no standard cell within the halo of a macro
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        for box in boxes:
            halo = int(keep_out * block.getDbUnitsPerMicron()) - 1
            if (cell.xMin() < box.xMax() + halo and box.xMin() - halo < cell.xMax()
                    and cell.yMin() < box.yMax() + halo and box.yMin() - halo < cell.yMax()):
                intruders += 1
                break
    check.expect(intruders == 0, f"{intruders} standard cells inside a macro keep-out")
    return macros


def check_pins(check, block, level, targets):
    sides = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not bterm.getBPins():
            check.expect(False, f"port {bterm.getName()} is not placed")
            continue
        sides[bterm.getName()] = side_of(block, bterm)
    for side, patterns in targets.get("pins", {}).items():
        for pattern in patterns:
            matched = [name for name in sides if re.fullmatch(pattern.replace("*", ".*"), bus(name))]
            check.expect(bool(matched), f"no port matches {pattern}")
            wrong = [name for name in matched if sides[name][0] != side]
            check.expect(not wrong, f"{len(wrong)} ports of {pattern} are off the {side} edge, e.g. {wrong[:3]}")
    die = block.getDieArea()
    for name, side in targets.get("centred", {}).items():
        if name in sides:
            box = sides[name][1]
            offset = microns(block, (box.xMin() + box.xMax()) / 2 - (die.xMin() + die.xMax()) / 2)
            check.expect(abs(offset) <= CLOCK_OFFSET, f"{name} is {offset:.1f} um from the middle of the {side} edge")
    if targets.get("lanes"):
        for name, (side, _) in sides.items():
            match = re.fullmatch(r"(cmd_\w+|ctl_\w+)\[(\d+)\]", name)
            if not match:
                continue
            width = sum(1 for other in sides if bus(other) == match.group(1))
            lane = int(match.group(2)) * 4 // width
            wanted = "west" if lane < 2 else "east"
            check.expect(side == wanted, f"{name} (lane {lane}) is on the {side} edge, not {wanted}")


def next_stage(net, scan, end):
    """The scan flop whose SI the net reaches through buffers, or None where the net reaches the port."""
    queue = [net]
    flops = []
    for current in queue:
        if len(queue) > 256:
            break
        if end in list(current.getBTerms()):
            return current, None
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if term.getMTerm().getName() == "SI" and inst.getName() in scan:
                flops.append(inst)
            elif re.match(r"(BUF|HB)", inst.getMaster().getName()):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    queue.append(output)
    if len(flops) == 1:
        return net, flops[0]
    return net, None


def check_chains(check, block, level, targets):
    flops = [inst for inst in block.getInsts() if re.match(r"(SDF|DFF|DHL|DLL)", inst.getMaster().getName())]
    plain = [inst.getName() for inst in flops
             if not inst.getMaster().getName().startswith(("SDFH", "DFFASRHQNx1"))]
    check.expect(not plain, f"{len(plain)} flops are not scan flops, e.g. {plain[:3]}")
    scan = {inst.getName() for inst in flops if inst.getMaster().getName().startswith("SDFH")}
    visited = set()
    for clock, ports in targets["chains"].items():
        for port in ports:
            start = block.findBTerm(f"scan_in[{port}]")
            end = block.findBTerm(f"scan_out[{port}]")
            if start is None or end is None:
                check.expect(False, f"chain {port} has no scan ports")
                continue
            net = start.getNet()
            members = []
            while net is not None and end not in list(net.getBTerms()):
                net, step = next_stage(net, scan, end)
                if step is None or step.getName() in visited:
                    break
                visited.add(step.getName())
                members.append(step)
                net = step.findITerm("QN").getNet()
            reached = net is not None and end in list(net.getBTerms())
            check.expect(reached and members, f"chain {port} does not run from scan_in to scan_out")
            if not members:
                continue
            limit = CHAIN_LIMITS.get((level, clock), CHAIN_LIMIT)
            functional = [inst for inst in members if not inst.getName().startswith("spare_")]
            check.expect(len(functional) <= limit,
                         f"chain {port} holds {len(functional)} flops besides its spare flops, over {limit}")
            clocks = {clock_root(inst.findITerm("CLK")) for inst in members}
            check.expect(clocks == {clock}, f"chain {port} is clocked by {sorted(clocks)}, not {clock}")
            check.expect("stage1" not in members[-1].getName(),
                         f"chain {port} ends on a synchronizer's first stage {members[-1].getName()}")
    stray = scan - visited
    check.expect(not stray, f"{len(stray)} scan flops are on no chain, e.g. {sorted(stray)[:3]}")


def check_spares(check, block):
    sites = {}
    cells = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() != "CORE" or master.getName().startswith(("TAPCELL", "FILLER")):
            continue
        box = inst.getBBox()
        centre = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
        match = re.match(r"spare_(\d+)_(\w+)$", inst.getName())
        if match and match.group(2) != "tie":
            sites.setdefault(match.group(1), []).append(centre)
        elif not match:
            cells.append(centre)
    # spare flops hang on the clock tree; the chain check covers their scan connection
    flops = [inst for inst in block.getInsts()
             if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("SDFH")]
    check.expect(flops, "no spare flops")
    domains = clock_domains(block)
    clocks = sorted({clock for members in domains.values() for clock in members})
    unclocked = [inst.getName() for inst in flops if clock_root(inst.findITerm("CLK")) not in clocks]
    check.expect(not unclocked, f"{len(unclocked)} spare flops are on no clock of the level's registers "
                 f"({', '.join(clocks)}), e.g. {unclocked[:3]}")
    spares = sum(len(members) for members in sites.values())
    share = 100.0 * spares / (len(cells) + spares)
    check.expect(share >= SPARE_FLOOR, f"spare cells are {share:.2f}% of the instances, under {SPARE_FLOOR}%")
    centres = [(sum(x for x, _ in members) / len(members), sum(y for _, y in members) / len(members))
               for members in sites.values()]
    farthest = 0.0
    for x, y in cells:
        nearest = min((math.hypot(x - sx, y - sy) for sx, sy in centres), default=math.inf)
        farthest = max(farthest, nearest)
    farthest = microns(block, farthest)
    check.expect(farthest <= SPARE_REACH, f"a cell lies {farthest:.1f} um from the nearest spare site")
    return share, farthest, domain_reach(block, domains, flops)


def clock_domains(block):
    """Clock domains of each register and logic cell, spare cells aside.

    A register is in the domain of the port that clocks it. A logic cell is in the domains of
    the registers that launch into it through logic, or, with none, of the registers whose D
    input it feeds through logic. Cells on no such path (clock cells, tie cells, port buffers
    that meet no register of the level) are in none."""
    def spare(inst):
        return inst.getName().startswith("spare_")

    def stops(inst):
        master = inst.getMaster()
        return master.isBlock() or master.findMTerm("CLK") is not None or spare(inst)

    registers = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if spare(inst) or master.isBlock() or master.findMTerm("CLK") is None or master.getName().startswith("ICG"):
            continue
        clock = clock_root(inst.findITerm("CLK"))
        if clock:
            registers[inst.getName()] = (inst, clock)

    launch = {}
    stack = [(term.getNet(), clock) for inst, clock in registers.values()
             for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
    seen = set()
    while stack:
        net, clock = stack.pop()
        for term in net.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            if stops(inst) or (inst.getName(), clock) in seen:
                continue
            seen.add((inst.getName(), clock))
            launch.setdefault(inst.getName(), set()).add(clock)
            stack += [(out.getNet(), clock) for out in inst.getITerms() if out.isOutputSignal() and out.getNet() is not None]

    capture = {}
    stack = [(inst.findITerm("D").getNet(), clock) for inst, clock in registers.values()
             if inst.findITerm("D") is not None and inst.findITerm("D").getNet() is not None]
    seen = set()
    while stack:
        net, clock = stack.pop()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            continue
        inst = driver.getInst()
        if stops(inst) or inst.getName() in launch or (inst.getName(), clock) in seen:
            continue
        seen.add((inst.getName(), clock))
        capture.setdefault(inst.getName(), set()).add(clock)
        stack += [(term.getNet(), clock) for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]

    domains = {name: {clock} for name, (inst, clock) in registers.items()}
    for name, clocks in list(launch.items()) + [item for item in capture.items() if item[0] not in launch]:
        domains[name] = clocks
    return domains


def domain_reach(block, domains, flops):
    """The farthest distance, for each clock, from a cell of its domain to a spare flop on that clock."""
    def centre(inst):
        box = inst.getBBox()
        return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2

    spare_flops = {}
    for inst in flops:
        spare_flops.setdefault(clock_root(inst.findITerm("CLK")), []).append(centre(inst))
    farthest = {}
    for name, clocks in domains.items():
        x, y = centre(block.findInst(name))
        for clock in clocks:
            nearest = min((math.hypot(x - sx, y - sy) for sx, sy in spare_flops.get(clock, [])), default=math.inf)
            farthest[clock] = max(farthest.get(clock, 0.0), microns(block, nearest))
    return farthest


def check_domains(check, block):
    """The update domain sits under the north pins, above the core domain."""
    heights = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            clock = clock_root(inst.findITerm("CLK"))
            heights.setdefault(clock, []).append(inst.getLocation()[1])
    means = {clock: sum(values) / len(values) for clock, values in heights.items() if values}
    check.expect("clk_upd" in means and "clk_core" in means and means["clk_upd"] > means["clk_core"],
                 "the clk_upd flops do not lie north of the clk_core flops")


def check_top(check, block, targets):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    low, high = targets["outline_ratio"]
    check.expect(low <= ratio <= high, f"outline ratio {ratio:.2f} is outside {low} to {high}")
    channel = targets["channel"]
    boxes = {}
    for name in targets["order"]:
        inst = block.findInst(name)
        check.expect(inst is not None, f"partition {name} is missing")
        if inst is not None:
            boxes[name] = inst.getBBox()
    order = [name for name in targets["order"] if name in boxes]
    for left, right in zip(order, order[1:]):
        gap = microns(block, boxes[right].xMin() - boxes[left].xMax())
        check.expect(abs(gap - channel) <= 0.5, f"channel between {left} and {right} is {gap:.2f} um")
    for name, box in boxes.items():
        north = microns(block, die.yMax() - box.yMax())
        check.expect(abs(north - channel) <= 0.5, f"north channel over {name} is {north:.2f} um")
        if name.startswith("u_slice"):
            south = microns(block, box.yMin() - die.yMin())
            check.expect(abs(south - channel) <= 0.5, f"south channel under {name} is {south:.2f} um")


def check_layers(check, level, settings):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    top = limits.get("routing", {}).get("top_layer")
    check.expect(settings.get("MAX_ROUTING_LAYER") == top,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, the limit is {top}")
    check.expect(settings.get("MIN_ROUTING_LAYER") == "M2",
                 f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}, not M2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--odb", type=Path)
    parser.add_argument("--config", type=Path)
    arguments = parser.parse_args()
    level = arguments.level
    targets = LEVELS[level]
    path = arguments.odb or BUILD / level / "results" / "asap7" / level / "base" / "3_place.odb"
    config = arguments.config or ROOT / "flow" / level / "config.mk"
    check = Check()

    if not path.is_file():
        print(f"FAIL {level}: no placed database {path}")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    block = db.getChip().getBlock()

    settings = config_settings(config)
    check_layers(check, level, settings)
    if "utilization" in targets:
        utilization = check_utilization(check, block, level, targets["utilization"])
        print(f"{level}: utilization {utilization:.1f}%")
    keep_out = min(float(settings.get("MACRO_ROWS_HALO_X", KEEP_OUT)), float(settings.get("MACRO_ROWS_HALO_Y", KEEP_OUT)))
    check_macros(check, block, level, keep_out)
    check_pins(check, block, level, targets)
    check_chains(check, block, level, targets)
    share, farthest, reach = check_spares(check, block)
    print(f"{level}: spare cells {share:.2f}%, farthest cell {farthest:.1f} um from a spare site")
    for clock, distance in sorted(reach.items()):
        print(f"{level}: farthest cell of the {clock} domain {distance:.1f} um from a spare flop on {clock}")
        if targets.get("domain_spares"):
            check.expect(distance <= SPARE_REACH,
                         f"a cell of the {clock} domain lies {distance:.1f} um from the nearest spare flop on {clock}")
    slvt, cells = check_threshold(check, block)
    print(f"{level}: SLVT {slvt:.1f}% of {cells} cells")
    if targets.get("domains"):
        check_domains(check, block)
    if level == "rte":
        check_top(check, block, targets)

    for fault in check.faults:
        print(f"FAIL {level}: {fault}")
    print(f"{level}: {check.passed} passed, {len(check.faults)} failed")
    return 1 if check.faults else 0


if __name__ == "__main__":
    # openroad -python drops the exit status of sys.exit
    sys.stdout.flush()
    os._exit(main())
