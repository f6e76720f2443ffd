#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import klayout.db as db

# GDS layers from V1 up (M2 is 20), which a metal-only change may alter
ABOVE = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90, 95}


def load(path):
    if not path.is_file():
        raise SystemExit(f"FAIL: no file {path}")
    layout = db.Layout()
    layout.read(str(path))
    return layout


def layers(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in ABOVE:
            found[(info.layer, info.datatype)] = index
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", type=Path)
    parser.add_argument("after", type=Path)
    parser.add_argument("--top", help="top cell, default the only one")
    arguments = parser.parse_args()
    before, after = load(arguments.before), load(arguments.after)

    tops = []
    for layout in (before, after):
        cell = layout.cell(arguments.top) if arguments.top else layout.top_cell()
        if cell is None:
            raise SystemExit(f"FAIL: no top cell {arguments.top}")
        tops.append(cell)
    if tops[0].name != tops[1].name:
        raise SystemExit(f"FAIL: top cells {tops[0].name} and {tops[1].name}")

    # shapes are compared hierarchically, each layer of the whole tree at once
    store = db.DeepShapeStore()
    old, new = layers(before), layers(after)
    missing = sorted(set(old) ^ set(new))
    failed = bool(missing) or not old
    if not old:
        print(f"FAIL: {arguments.before} has no layer below V1")
    for layer, datatype in missing:
        print(f"FAIL: layer {layer}/{datatype} is only in {arguments.before if (layer, datatype) in old else arguments.after}")
    for key in sorted(set(old) & set(new)):
        first = db.Region(tops[0].begin_shapes_rec(old[key]), store)
        second = db.Region(tops[1].begin_shapes_rec(new[key]), store)
        difference = first ^ second
        count = difference.count()
        area = difference.area() * before.dbu * before.dbu
        if count:
            places = []
            for polygon in difference.flatten().each():
                centre = polygon.bbox().center()
                places.append(f"({centre.x * before.dbu:.3f}, {centre.y * before.dbu:.3f})")
                if len(places) == 5:
                    break
            print(f"FAIL: layer {key[0]}/{key[1]}: {count} shapes differ, {area:.4f} um2, at {', '.join(places)} um")
            failed = True
        else:
            print(f"layer {key[0]}/{key[1]}: equal, {first.count()} shapes")
    if failed:
        print(f"XOR FAIL: {arguments.before} and {arguments.after} differ below V1")
        return 1
    print(f"XOR PASS: {len(old)} layers below V1 equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
