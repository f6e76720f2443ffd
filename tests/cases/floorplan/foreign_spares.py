"""Writes a copy of the placed slice in which the spare flops within 40 um of the core's centre,
and one register beside them, hang on a second clock port, so that the clk_core cells there
have no spare flop of their own clock within reach while every spare flop still has a domain."""

import math
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
core = block.getCoreArea()
cx, cy = (core.xMin() + core.xMax()) / 2, (core.yMin() + core.yMax()) / 2
reach = 40 * block.getDbUnitsPerMicron()

net = odb.dbNet.create(block, "clk_other")
port = odb.dbBTerm.create(net, "clk_other")
port.setIoType("INPUT")
port.setSigType("CLOCK")


def near(inst):
    x, y = inst.getLocation()
    return math.hypot(x - cx, y - cy) <= reach


spares = [inst for inst in block.getInsts()
          if inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("SDFH") and near(inst)]
registers = [inst for inst in block.getInsts()
             if not inst.getName().startswith("spare_") and inst.getMaster().getName().startswith("SDFH") and near(inst)]
if not spares or not registers:
    raise SystemExit("no spare flop or register near the core's centre")
for inst in spares + registers[:1]:
    term = inst.findITerm("CLK")
    term.disconnect()
    term.connect(net)
print(f"{len(spares)} spare flops and {registers[0].getName()} moved to clk_other")
odb.write_db(db, target)
