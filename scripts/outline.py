# run inside OpenROAD: openroad -python -exit -no_splash -no_init scripts/outline.py --odb 6_final.odb --utilization 52 --keep width
# The outline that holds a routed level's cells at a target utilization, with one side of the core kept.

import argparse
import math
import sys

import odb

ROW = 0.27
SITE = 0.054
PHYSICAL = ("FILLER", "DECAP")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--utilization", type=float, required=True, help="target in percent")
    parser.add_argument("--keep", choices=("width", "height"), required=True, help="side of the core that stays")
    parser.add_argument("--rows", default="1:0", help="STEP:OFFSET, rows of the core height allowed")
    arguments = parser.parse_args()

    database = odb.dbDatabase.create()
    if odb.read_db(database, arguments.odb) is None:
        sys.exit(f"outline: cannot read {arguments.odb}")
    block = database.getChip().getBlock()
    die = block.getDieArea()
    core = block.getCoreArea()

    # cell area as the floorplan check counts it: macros and taps in, fill and decap out
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER" or master.getName().startswith(PHYSICAL):
            continue
        used += microns(block, master.getWidth()) * microns(block, master.getHeight())
    core_width = microns(block, core.dx())
    core_height = microns(block, core.dy())
    margins = (microns(block, core.xMin() - die.xMin()), microns(block, die.xMax() - core.xMax()),
               microns(block, core.yMin() - die.yMin()), microns(block, die.yMax() - core.yMax()))
    print(f"cell area {used:.1f} um2, core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * used / (core_width * core_height):.2f}%")

    # the free side is rounded to whole sites or rows, to the nearest utilization
    area = 100 * used / arguments.utilization
    if arguments.keep == "width":
        step, offset = (int(value) for value in arguments.rows.split(":"))
        rows = min(range(offset, int(2 * area / core_width / ROW), step),
                   key=lambda count: abs(used / (core_width * count * ROW) - arguments.utilization / 100))
        core_height = rows * ROW
    else:
        core_width = round(area / core_height / SITE) * SITE
    left, right, bottom, top = margins
    width = left + core_width + right
    height = bottom + core_height + top
    print(f"at {arguments.utilization}%: core {core_width:.3f} x {core_height:.3f} um, "
          f"utilization {100 * used / (core_width * core_height):.2f}%")
    print(f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}")
    print(f"export CORE_AREA = {left:.3f} {bottom:.3f} {left + core_width:.3f} {bottom + core_height:.3f}")
    print(f"die area {width * height:.1f} um2")


if __name__ == "__main__":
    main()
