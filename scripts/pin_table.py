#!/usr/bin/env python3
# python3 scripts/pin_table.py --check|--write LEF DOC, for the Pins table of the integration guide

import argparse
import re
import sys
from decimal import ROUND_HALF_UP, Decimal, InvalidOperation
from pathlib import Path

HEADER = ["Ports", "Dir", "Clock", "Edge", "Layer", "Position (um)"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}
SUPPLIES = {"POWER", "GROUND"}
TOLERANCE = Decimal("0.05")
STEP = Decimal("0.1")

PORTS = re.compile(r"(?P<name>[A-Za-z_]\w*)(?:\[(?P<high>\d+)(?::(?P<low>\d+))?\])?")
POSITION = re.compile(r"(?P<first>\d+(?:\.\d+)?)(?: to (?P<last>\d+(?:\.\d+)?))?")
BORDER = re.compile(r"=+(?: +=+)*")

# statements of a PIN that carry nothing the table needs
PIN_OTHER = {"SHAPE", "TAPERRULE", "MUSTJOIN", "PROPERTY", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY", "CLASS"}


class Fault(Exception):
    pass


class Pin:
    def __init__(self, name):
        self.name = name
        self.direction = None
        self.use = "SIGNAL"
        self.shapes = []
        self.edge = self.layer = self.position = None


def numbers(words, path, number, line):
    try:
        return [Decimal(word) for word in words]
    except InvalidOperation:
        raise Fault(f"{path} line {number}: cannot read: {line.strip()}") from None


def read_lef(path):
    if not path.is_file():
        raise Fault(f"no LEF at {path}")
    macro = size = None
    origin = (Decimal(0), Decimal(0))
    pins = {}
    pin = layer = None
    in_port = in_obs = in_properties = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if in_obs:
            in_obs = words != ["END"]
            continue
        if in_properties:
            in_properties = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if pin is not None:
            if words == ["END", pin.name]:
                pin = None
            elif words == ["END"] and in_port:
                in_port, layer = False, None
            elif key == "DIRECTION" and len(words) >= 3:
                pin.direction = words[1]
            elif key == "USE" and len(words) == 3:
                pin.use = words[1]
            elif key == "PORT" and len(words) == 1:
                in_port = True
            elif key == "LAYER" and in_port and len(words) >= 3:
                layer = words[1]
            elif key == "RECT" and in_port and layer and words[-1] == ";":
                values = words[1:-1]
                if values[:1] == ["MASK"]:
                    values = values[2:]
                if len(values) != 4:
                    raise Fault(f"{path} line {number}: cannot read: {line.strip()}")
                pin.shapes.append((layer, numbers(values, path, number, line)))
            elif key in PIN_OTHER or key.startswith("ANTENNA"):
                pass
            else:
                raise Fault(f"{path} line {number}: cannot read in pin {pin.name}: {line.strip()}")
            continue
        if key == "PROPERTYDEFINITIONS":
            in_properties = True
        elif key == "MACRO":
            if len(words) != 2:
                raise Fault(f"{path} line {number}: cannot read: {line.strip()}")
            if macro is not None:
                raise Fault(f"{path} line {number}: a second macro {words[1]} after {macro}")
            macro = words[1]
        elif key == "SIZE" and macro:
            if len(words) != 5 or words[2] != "BY":
                raise Fault(f"{path} line {number}: cannot read: {line.strip()}")
            size = tuple(numbers([words[1], words[3]], path, number, line))
        elif key == "ORIGIN" and macro:
            if len(words) != 4:
                raise Fault(f"{path} line {number}: cannot read: {line.strip()}")
            origin = tuple(numbers(words[1:3], path, number, line))
        elif key == "PIN" and macro:
            if len(words) != 2:
                raise Fault(f"{path} line {number}: cannot read: {line.strip()}")
            if words[1] in pins:
                raise Fault(f"{path} line {number}: pin {words[1]} is given twice")
            pin = pins[words[1]] = Pin(words[1])
        elif key == "OBS" and macro:
            in_obs = True
    if pin is not None or in_obs or in_properties:
        raise Fault(f"{path}: ends inside a block")
    if macro is None or size is None:
        raise Fault(f"{path}: no MACRO with a SIZE")
    return size, origin, pins


def place(pin, size, origin, faults):
    if len(pin.shapes) != 1:
        faults.append(f"pin {pin.name} has {len(pin.shapes)} rectangles, and the table needs exactly one")
        return
    pin.layer, (x1, y1, x2, y2) = pin.shapes[0]

    # LEF shapes are shifted by ORIGIN onto the placed outline, whose lower-left corner is 0 0
    x1, x2 = x1 + origin[0], x2 + origin[0]
    y1, y2 = y1 + origin[1], y2 + origin[1]
    width, height = size
    if x1 < 0 or y1 < 0 or x2 > width or y2 > height:
        faults.append(f"pin {pin.name} reaches outside the outline {width} x {height}")
        return
    edges = [edge for edge, touches in
             (("west", x1 == 0), ("east", x2 == width), ("south", y1 == 0), ("north", y2 == height)) if touches]
    if len(edges) != 1:
        where = "touches no edge" if not edges else f"touches the {' and '.join(edges)} edges"
        faults.append(f"pin {pin.name} {where} of the outline")
        return
    pin.edge = edges[0]
    pin.position = (y1 + y2) / 2 if pin.edge in ("west", "east") else (x1 + x2) / 2


def read_table(path):
    if not path.is_file():
        raise Fault(f"no document at {path}")
    lines = path.read_text().splitlines()
    section = next((index for index in range(len(lines) - 1) if lines[index].strip() == "Pins"
                    and re.fullmatch(r"-{4,}", lines[index + 1])), None)
    if section is None:
        raise Fault(f"{path}: no section Pins")
    borders = []
    for index in range(section + 2, len(lines)):
        if index + 1 < len(lines) and lines[index].strip() and re.fullmatch(r"[-=~^]{4,}", lines[index + 1]):
            break
        if BORDER.fullmatch(lines[index]):
            borders.append(index)
            if len(borders) == 3:
                break
    if len(borders) != 3 or borders[1] != borders[0] + 2:
        raise Fault(f"{path}: no simple table with one header row in section Pins")
    spans = [match.span() for match in re.finditer("=+", lines[borders[0]])]
    if any(lines[index] != lines[borders[0]] for index in borders[1:]):
        raise Fault(f"{path} line {borders[1] + 1}: the borders of the pin table differ")

    def cells(index):
        line = lines[index]
        for (_, end), (start, _) in zip(spans, spans[1:]):
            if line[end:start].strip():
                raise Fault(f"{path} line {index + 1}: text across a column boundary: {line}")
        values = [line[start:next_start].strip() for (start, _), (next_start, _) in zip(spans, spans[1:])]
        return values + [line[spans[-1][0]:].strip()]

    header = cells(borders[0] + 1)
    if header != HEADER:
        raise Fault(f"{path} line {borders[0] + 2}: pin table header is {header}, not {HEADER}")
    rows = []
    for index in range(borders[1] + 1, borders[2]):
        if not lines[index].strip():
            continue
        values = cells(index)
        if not values[0]:
            raise Fault(f"{path} line {index + 1}: a row without ports: {lines[index]}")
        rows.append((index, values))
    if not rows:
        raise Fault(f"{path}: the pin table has no row")
    return lines, spans, borders, rows


def bits_of(ports):
    match = PORTS.fullmatch(ports)
    if not match:
        return None
    if match["high"] is None:
        return [match["name"]]
    high = int(match["high"])
    low = high if match["low"] is None else int(match["low"])
    return [f"{match['name']}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]


def rounded(value):
    return value.quantize(STEP, rounding=ROUND_HALF_UP)


# faults in Edge, Layer or Position are the ones that --write mends
def compare(rows, pins, path):
    faults = []
    mendable = []
    wanted = []
    owners = {}
    for index, (ports, direction, _, edge, layer, position) in rows:
        where = f"{path.name} line {index + 1}, {ports}"
        bits = bits_of(ports)
        if bits is None:
            faults.append(f"{where}: cannot read the ports")
            wanted.append(None)
            continue
        found = []
        for bit in bits:
            owners.setdefault(bit, []).append(index + 1)
            pin = pins.get(bit)
            if pin is None:
                faults.append(f"{where}: names {bit}, which the LEF lacks")
            elif pin.use in SUPPLIES:
                faults.append(f"{where}: names {bit}, which is a supply pin in the LEF")
            else:
                found.append(pin)
        others = {}
        for pin in found:
            if DIRECTIONS.get(pin.direction) != direction:
                others.setdefault(pin.direction, []).append(pin.name)
        for lef, names in sorted(others.items(), key=str):
            pins_named = names[0] if len(names) == 1 else f"{len(names)} pins ({names[0]} to {names[-1]})"
            faults.append(f"{where}: Dir is {direction or 'empty'}, and the LEF gives {pins_named} direction {lef}")
        placed = [pin for pin in found if pin.edge]
        if len(placed) != len(bits):
            wanted.append(None)
            continue
        edges = sorted({pin.edge for pin in placed})
        layers = sorted({pin.layer for pin in placed})
        first, last = placed[0].position, placed[-1].position
        if len(placed) > 1 and len(edges) == 1 and first > last:
            faults.append(f"{where}: {placed[0].name} at {first} is above {placed[-1].name} at {last}, "
                          f"and bit 0 must be at the low end")
        text = f"{rounded(first)}" if len(placed) == 1 else f"{rounded(first)} to {rounded(last)}"
        wanted.append((edges, layers, first, last, text))
        if len(edges) > 1:
            faults.append(f"{where}: the LEF puts the pins on the {' and '.join(edges)} edges, and a row has one")
        elif edges != [edge]:
            mendable.append(f"{where}: Edge is {edge or 'empty'}, and the LEF puts the pins on {edges[0]}")
        if len(layers) > 1:
            faults.append(f"{where}: the LEF puts the pins on {' and '.join(layers)}, and a row has one layer")
        elif layers != [layer]:
            mendable.append(f"{where}: Layer is {layer or 'empty'}, and the LEF puts the pins on {layers[0]}")
        match = POSITION.fullmatch(position)
        if not match or (match["last"] is None) != (len(placed) == 1):
            mendable.append(f"{where}: cannot read the position {position!r}")
            continue
        given = [Decimal(match["first"]), Decimal(match["last"] or match["first"])]
        for pin, value, table in ((placed[0], first, given[0]), (placed[-1], last, given[1])):
            if abs(value - table) > TOLERANCE:
                mendable.append(f"{where}: {pin.name} is at {value} um in the LEF, {table} in the table")
    for name, pin in sorted(pins.items()):
        if pin.use in SUPPLIES:
            continue
        lines = owners.get(name, [])
        if not lines:
            faults.append(f"pin {name} of the LEF is in no row")
        elif len(lines) > 1:
            faults.append(f"pin {name} of the LEF is in the rows of lines {', '.join(map(str, lines))}")
    return faults, mendable, wanted


def write(lines, spans, borders, rows, wanted):
    table = [values for _, values in rows]
    for values, (edges, layers, _, _, text) in zip(table, wanted):
        values[3:] = [edges[0], layers[0], text]
    widths = [max([end - start] + [len(values[column]) for values in table])
              for column, (start, end) in enumerate(spans)]
    gaps = [start - end for (_, end), (start, _) in zip(spans, spans[1:])] + [0]

    def render(values):
        return "".join(value.ljust(width) + " " * gap for value, width, gap in zip(values, widths, gaps)).rstrip()

    border = render(["=" * width for width in widths])
    changed = 0
    for index in borders:
        lines[index] = border
    lines[borders[0] + 1] = render(HEADER)
    for (index, _), values in zip(rows, table):
        line = render(values)
        if line != lines[index]:
            print(f"  line {index + 1} was: {lines[index].rstrip()}")
            print(f"  line {index + 1} now: {line}")
            changed += 1
        lines[index] = line
    return changed


def counted(faults):
    return f"{len(faults)} fault{'s' if len(faults) != 1 else ''}"


def main():
    parser = argparse.ArgumentParser(description="the integration guide's pin table against the top's LEF")
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--check", action="store_true", help="compare the table with the LEF")
    mode.add_argument("--write", action="store_true", help="rewrite Edge, Layer and Position from the LEF")
    parser.add_argument("lef", type=Path)
    parser.add_argument("doc", type=Path)
    args = parser.parse_args()

    try:
        size, origin, pins = read_lef(args.lef)
        lines, spans, borders, rows = read_table(args.doc)
    except Fault as fault:
        print(f"pin_table: {fault}")
        print("PIN TABLE FAIL (the inputs cannot be read)")
        return 1
    faults = []
    signals = [pin for pin in pins.values() if pin.use not in SUPPLIES]
    for pin in signals:
        place(pin, size, origin, faults)
    if not signals:
        faults.append(f"{args.lef} has no signal pin")
    found, mendable, wanted = compare(rows, pins, args.doc)
    faults += found

    if args.write:
        if faults or None in wanted:
            for fault in faults:
                print(f"pin_table: {fault}")
            print(f"PIN TABLE NOT WRITTEN ({counted(faults)})")
            return 1
        changed = write(lines, spans, borders, rows, wanted)
        args.doc.write_text("\n".join(lines) + "\n")
        print(f"pin_table: {len(signals)} signal pins written to {len(rows)} rows of {args.doc}, "
              f"{changed} of them changed")
        return 0

    faults += mendable
    for fault in faults:
        print(f"pin_table: {fault}")
    if faults:
        print(f"PIN TABLE FAIL ({counted(faults)})")
        return 1
    print(f"PIN TABLE PASS: {len(signals)} signal pins of {args.lef} in {len(rows)} rows of {args.doc}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
