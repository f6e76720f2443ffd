# usage: openroad -python -exit -no_splash -no_init add_via.py IN.odb OUT.odb
# a copy with one VIA12 at the top end of a cell pin, where its M1 pad overhangs the pin
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
tech = database.getTech()
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("INVx1") and inst.getOrient() == "R0":
        break
else:
    raise SystemExit("no INVx1 placed R0")
mpin = inst.findITerm("A").getMTerm().getMPins()[0]
box = [b for b in mpin.getGeometry() if b.getTechLayer().getName() == "M1"][0]
x0, y0 = inst.getLocation()
x = x0 + (box.xMin() + box.xMax()) // 2
y = y0 + box.yMax()

net = inst.findITerm("A").getNet()
wire = net.getWire()
extra = odb.dbWire.create(odb.dbNet.create(block, "v1_test_net"))
encoder = odb.dbWireEncoder()
encoder.begin(extra)
encoder.newPath(tech.findLayer("M1"), "ROUTED")
encoder.addPoint(x, y)
encoder.addTechVia(tech.findVia("VIA12"))
encoder.end()
odb.write_db(database, sys.argv[2])
print(f"VIA12 added at ({x}, {y}) on {inst.getName()}/A")
