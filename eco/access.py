# usage: openroad -python -exit -no_splash -no_init eco/access.py REVISION_A.odb IN.odb OUT.odb NETS [--change NETS]
# The router lands a net on any access point of a pin, so the pins of the nets that a metal-only
# change routes get only the points wanted there: a pin that had a V1 in revision a keeps the
# point under that via (and, where that via lies inside the pin, points inside the pin as well,
# since two pins tied in revision a may now be on nets whose vias would short), and a pin that had
# none gets points on M2 tracks whose V1 pad lies inside the pin on M1, or, where revision a
# reached the pin through its M2 shape, the point under its VIA23 or where its M2 wire ended. Points are shared by every
# instance of a class, so each instance with a routed pin is given a class of its own. The router
# then runs with
# -no_pin_access, so that it takes the points as they stand.
import sys
from collections import defaultdict

import odb

original, source, target, nets_file = sys.argv[1:5]
change_file = sys.argv[sys.argv.index("--change") + 1] if "--change" in sys.argv else nets_file


def load(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        raise SystemExit(f"FAIL: cannot read {path}")
    return database


database = load(source)
block = database.getChip().getBlock()
tech = database.getTech()
via12 = tech.findVia("VIA12")
via23 = tech.findVia("VIA23")
pad = [box for box in via12.getBoxes() if box.getTechLayer().getName() == "M1"][0]
pad = (pad.xMin(), pad.yMin(), pad.xMax(), pad.yMax())
tracks = set(block.findTrackGrid(tech.findLayer("M2")).getGridY())

nets = [block.findNet(name) for name in open(nets_file).read().split()]
if None in nets:
    raise SystemExit("FAIL: a routed net is missing from the database")
change = {block.findNet(name) for name in open(change_file).read().split()}


def placed(inst, mpin, name="M1"):
    x, y = inst.getLocation()
    master = inst.getMaster()
    orient = inst.getOrient()
    boxes = []
    for box in mpin.getGeometry():
        layer = box.getTechLayer()
        if layer is None or layer.getName() != name:
            continue
        x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
        if orient in ("MY", "R180"):
            x0, x1 = master.getWidth() - x1, master.getWidth() - x0
        if orient in ("MX", "R180"):
            y0, y1 = master.getHeight() - y1, master.getHeight() - y0
        if orient not in ("R0", "MX", "MY", "R180"):
            raise SystemExit(f"FAIL: {inst.getName()} orientation {orient}")
        boxes.append((x + x0, y + y0, x + x1, y + y1))
    return boxes


def covered(box, boxes):
    x0, y0, x1, y1 = box
    return all(any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes)
               for x in range(x0, x1 + 1) for y in range(y0, y1 + 1))


# pad-inside points along each vertical bar of the pin, on M2 tracks
def inside_points(boxes):
    points = []
    for x0, y0, x1, y1 in boxes:
        if x1 - x0 != pad[2] - pad[0]:
            continue
        x = (x0 + x1) // 2
        for y in sorted(tracks):
            if y0 - pad[1] <= y <= y1 - pad[3] and covered((x + pad[0], y + pad[1], x + pad[2], y + pad[3]), boxes):
                points.append((x, y))
    return points


# revision a's V1 under each pin of the routed nets
def v1_places(net):
    places = []
    wire = net.getWire()
    if wire is None:
        return places
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        if path.layer.getName() == "M2":
            places.append((path.point.getX(), path.point.getY(), "planar"))
        while paths.getNextShape(shape):
            item = shape.shape
            via = (item.getTechVia() or item.getVia()) if item.isVia() else None
            if via is not None and via.getBottomLayer().getName() in ("M1", "M2"):
                places.append((shape.point.getX(), shape.point.getY(), via.getBottomLayer().getName()))
            elif via is None and item.getTechLayer().getName() == "M2":
                places.append((shape.point.getX(), shape.point.getY(), "planar"))
    return places


before = load(original).getChip().getBlock()
routed = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for net in nets for iterm in net.getITerms()}
saved = defaultdict(list)
upper = defaultdict(list)
for net in before.getNets():
    pins = [iterm for iterm in net.getITerms() if (iterm.getInst().getName(), iterm.getMTerm().getName()) in routed]
    if not pins:
        continue
    places = v1_places(net)
    for iterm in pins:
        key = (iterm.getInst().getName(), iterm.getMTerm().getName())
        boxes = {name: placed(iterm.getInst(), iterm.getMTerm().getMPins()[0], name) for name in ("M1", "M2")}
        boxes["planar"] = boxes["M2"]
        for x, y, name in places:
            if any(b[0] <= x <= b[2] and b[1] <= y <= b[3] for b in boxes[name]):
                (saved if name == "M1" else upper)[key].append((x, y, name))

# wanted points by pin
wanted = {}
for net in nets:
    for iterm in net.getITerms():
        inst = iterm.getInst()
        # A macro's pins lie above M1, so the change cannot move M1 there; they keep revision a's
        # access points. Run 31's slice rerouted a neighbour net on an SRAM's rd_out[1].
        if inst.getMaster().isBlock():
            continue
        mpins = iterm.getMTerm().getMPins()
        if len(mpins) != 1:
            raise SystemExit(f"FAIL: {inst.getName()}/{iterm.getMTerm().getName()} has {len(mpins)} pin shapes groups")
        boxes = placed(inst, mpins[0])
        key = (inst.getName(), iterm.getMTerm().getName())
        points = [place[:2] for place in saved.get(key, [])]
        # a pin that revision a reached through its M2 shape keeps that access
        if not points and upper.get(key):
            wanted[iterm] = upper[key]
            continue
        # A pin of the change whose revision a vias all lie inside it may move, since that changes
        # no M1. A neighbour's pin keeps its vias as they were.
        if (net in change or not points) and all(covered((x + pad[0], y + pad[1], x + pad[2], y + pad[3]), boxes) for x, y in points):
            points = points + [point for point in inside_points(boxes) if point not in points]
        if not points:
            raise SystemExit(f"FAIL: {key[0]}/{key[1]}: no V1 place inside the pin")
        wanted[iterm] = points

# every instance with a routed pin gets a class of its own, so that no point meant for one
# instance is offered at another
template = next((point.getLowType(), point.getHighType()) for point in block.getAccessPoints()
                if point.getMPin() is not None and point.getLayer().getName() == "M1" and point.hasAccess("UP"))
classes = {}
fresh = 1 + max(inst.getPinAccessIdx() for inst in block.getInsts())
for iterm in wanted:
    inst = iterm.getInst()
    if inst.getName() not in classes:
        classes[inst.getName()] = fresh
        inst.setPinAccessIdx(fresh)
        for other in inst.getITerms():
            other.clearPrefAccessPoints()
        fresh += 1

created = 0
kept = 0
for iterm, points in wanted.items():
    inst = iterm.getInst()
    mpin = iterm.getMTerm().getMPins()[0]
    x, y = inst.getLocation()
    first = None
    for place in points:
        px, py = place[:2]
        layer = place[2] if len(place) == 3 else "M1"
        point = odb.dbAccessPoint_create(block, mpin, inst.getPinAccessIdx())
        point.setPoint(odb.Point(px - x, py - y))
        point.setLayer(tech.findLayer("M2" if layer == "planar" else layer))
        point.setLowType(template[0])
        point.setHighType(template[1])
        if layer == "planar":
            point.setAccess(True, "EAST")
            point.setAccess(True, "WEST")
        else:
            point.setAccess(True, "UP")
            point.addTechVia(1, via12 if layer == "M1" else via23)
        created += 1
        first = first or point
    iterm.setAccessPoint(mpin, first)
    kept += (inst.getName(), iterm.getMTerm().getName()) in saved or len(points[0]) == 3

# A net that the change leaves with one pin is not routed, so it keeps revision a's via there
# with a stub of its M2 wire long enough for the minimum area.
stubs = 0
for net in nets:
    if net.getWire() is not None or len(net.getITerms()) != 1 or net.getBTerms():
        continue
    iterm = net.getITerms()[0]
    places = saved.get((iterm.getInst().getName(), iterm.getMTerm().getName()), [])
    if not places:
        continue
    x, y = places[0][:2]
    before_net = before.findNet(net.getName())
    side = 1
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(before_net.getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            item = shape.shape
            if not item.isVia() and item.getTechLayer().getName() == "M2" and item.yMin() <= y <= item.yMax() and item.xMin() <= x <= item.xMax():
                side = 1 if item.xMax() - x > x - item.xMin() else -1
    wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    encoder.newPath(tech.findLayer("M1"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(via12)
    encoder.addPoint(x + side * 20, y)
    encoder.end()
    stubs += 1

odb.write_db(database, target)
print(f"access points: {len(wanted)} pins, {kept} at revision a's vias, {len(wanted) - kept} new inside their pins; "
      f"{len(classes)} instances in classes of their own, {created} points made, {stubs} one-pin nets kept as stubs")
