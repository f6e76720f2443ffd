"""Writes a copy of the placed slice with bank 1 of copy 1 turned to MY, so that its pins face the core edge."""

import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    if inst.getMaster().isBlock() and "g_copy[1].g_bank[1]" in name:
        status = inst.getPlacementStatus()
        inst.setPlacementStatus("PLACED")
        inst.setOrient("MY")
        inst.setPlacementStatus(status)
odb.write_db(db, target)
