#!/usr/bin/env python3
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("layer", help="layer/datatype")
parser.add_argument("--drop", action="store_true", help="remove the layer instead of adding a box to it")
arguments = parser.parse_args()

layout = db.Layout()
layout.read(arguments.source)
number, datatype = map(int, arguments.layer.split("/"))
index = layout.layer(number, datatype)
if arguments.drop:
    layout.delete_layer(index)
else:
    # 36 x 36 nm in the die's margin, clear of every row
    top = layout.top_cell()
    corner = top.dbbox().p1
    top.shapes(index).insert(db.DBox(corner.x + 0.2, corner.y + 0.2, corner.x + 0.236, corner.y + 0.236))
layout.write(arguments.target)
