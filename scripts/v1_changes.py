#!/usr/bin/env python3
# usage: openroad -python -exit -no_splash -no_init scripts/v1_changes.py BEFORE.odb AFTER.odb [--list]
import argparse
import os
import sys
from collections import Counter, defaultdict

import odb

CAUSES = {
    "spare": "pin of a spare cell",
    "cut": "net that lost a pin",
    "joined": "net that gained a pin",
    "new": "net that the change created",
    "neighbour": "net with the same pins, routed again",
}


def load(path):
    if not os.path.isfile(path):
        raise SystemExit(f"FAIL: cannot read {path}")
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"FAIL: cannot read {path}")
    return database.getChip().getBlock()


# a master's box in the block, for the orientations of placed cells
def place(box, x, y, width, height, orient):
    x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
    if orient in ("MY", "R180"):
        x0, x1 = width - x1, width - x0
    if orient in ("MX", "R180"):
        y0, y1 = height - y1, height - y0
    if orient not in ("R0", "MX", "MY", "R180"):
        raise SystemExit(f"FAIL: orientation {orient}")
    return (x + x0, y + y0, x + x1, y + y1)


def pin_boxes(block):
    boxes = {}
    for inst in block.getInsts():
        x, y = inst.getLocation()
        master = inst.getMaster()
        width, height = master.getWidth(), master.getHeight()
        orient = inst.getOrient()
        for iterm in inst.getITerms():
            found = []
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    layer = box.getTechLayer()
                    if layer is None or layer.getName() != "M1":
                        continue
                    found.append(place(box, x, y, width, height, orient))
            if found:
                boxes[(inst.getName(), iterm.getMTerm().getName())] = found
    return boxes


def v1_vias(block):
    vias = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                item = shape.shape
                if not item.isVia():
                    continue
                via = item.getTechVia() or item.getVia()
                if via is None or via.getBottomLayer().getName() != "M1":
                    continue
                pad = [b for b in via.getBoxes() if b.getTechLayer().getName() == "M1"][0]
                x, y = shape.point.getX(), shape.point.getY()
                key = (x, y)
                vias[key] = (net.getName(), (x + pad.xMin(), y + pad.yMin(), x + pad.xMax(), y + pad.yMax()))
    return vias


def pins_by_net(block):
    pins = defaultdict(set)
    for net in block.getNets():
        for iterm in net.getITerms():
            pins[net.getName()].add((iterm.getInst().getName(), iterm.getMTerm().getName()))
    return pins


# the pin whose M1 holds the via's cut, and whether the pad lies inside that pin's M1
def pin_at(index, pad):
    x0, y0, x1, y1 = pad
    cx, cy = (x0 + x1) // 2, (y0 + y1) // 2
    for pin, boxes in index.get((cx // 1000, cy // 1000), []):
        if not any(b[0] <= cx <= b[2] and b[1] <= cy <= b[3] for b in boxes):
            continue
        inside = all(
            any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)
            for x in range(x0, x1 + 1)
            for y in range(y0, y1 + 1)
        )
        return pin, inside
    return None, False


def spatial(boxes):
    index = defaultdict(list)
    for pin, rects in boxes.items():
        cells = set()
        for x0, y0, x1, y1 in rects:
            for i in range(x0 // 1000, x1 // 1000 + 1):
                for j in range(y0 // 1000, y1 // 1000 + 1):
                    cells.add((i, j))
        for cell in cells:
            index[cell].append((pin, rects))
    return index


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--list", action="store_true", help="print every changed via")
    parser.add_argument("--check", action="store_true", help="fail on a new V1 whose M1 pad overhangs its pin")
    arguments = parser.parse_args(sys.argv[1:])
    before, after = load(arguments.before), load(arguments.after)
    index = spatial(pin_boxes(after))
    old_vias, new_vias = v1_vias(before), v1_vias(after)
    old_pins, new_pins = pins_by_net(before), pins_by_net(after)

    def cause(net, pin):
        if pin is not None and pin[0].startswith("spare_"):
            return "spare"
        if net not in old_pins:
            return "new"
        lost = old_pins[net] - new_pins.get(net, set())
        if lost:
            return "cut"
        if new_pins[net] - old_pins[net]:
            return "joined"
        return "neighbour"

    # a via is changed when its place is new or gone, or when it now stands on another net
    changes = []
    for key in sorted(set(old_vias) | set(new_vias)):
        old, new = old_vias.get(key), new_vias.get(key)
        if old and new and old[0] == new[0]:
            continue
        pad = (new or old)[1]
        pin, inside = pin_at(index, pad)
        if old and new:
            kind, net = "moved", new[0]
        elif new:
            kind, net = "added", new[0]
        else:
            kind, net = "removed", old[0]
        changes.append((kind, net, pin, inside, key, cause(net, pin), old[0] if old else ""))

    # the M1 layer changes only where an overhanging pad is added or removed
    table = Counter()
    nets = defaultdict(set)
    for kind, net, pin, inside, key, reason, old_net in changes:
        table[(reason, kind, "inside" if inside else "overhangs")] += 1
        nets[reason].add(net)
        if arguments.list:
            where = f"{pin[0]}/{pin[1]}" if pin else "no pin"
            moved = f" from {old_net}" if kind == "moved" else ""
            print(f"{kind:8} {reason:10} {'inside' if inside else 'overhangs':9} {key[0] / 1000:.3f} {key[1] / 1000:.3f} {net}{moved} at {where}")
    print(f"{'cause':34} {'kind':8} {'pad':10} count")
    for (reason, kind, pad), count in sorted(table.items()):
        print(f"{CAUSES[reason]:34} {kind:8} {pad:10} {count}")
    for reason in CAUSES:
        if nets[reason]:
            clocks = sorted(n for n in nets[reason] if n.startswith("clk"))
            print(f"nets, {CAUSES[reason]}: {len(nets[reason])}" + (f" (clock: {' '.join(clocks)})" if clocks else ""))
    m1 = sum(1 for c in changes if c[0] != "moved" and not c[3])
    print(f"V1 changes {len(changes)}, of which {m1} change M1 (an overhanging pad added or removed)")
    new = [c for c in changes if c[0] == "added" and not c[3]]
    if arguments.check:
        for kind, net, pin, inside, key, reason, old_net in new:
            where = f"{pin[0]}/{pin[1]}" if pin else "no pin"
            print(f"FAIL: new V1 at ({key[0] / 1000:.3f}, {key[1] / 1000:.3f}) on {net} overhangs {where}")
        print("V1 CHECK " + ("FAIL" if new else "PASS"))
        return 1 if new else 0
    return 0


sys.exit(main())
