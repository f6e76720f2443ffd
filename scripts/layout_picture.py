import argparse
import math
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

UNIT_COLORS = [
    "#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd",
    "#8c564b", "#e377c2", "#17becf", "#ffd92f",
]
CLASS_COLORS = {
    "small units": "#808000",
    "hold buffers": "#9a9a9a",
    "top level": "#cfcfcf",
    "spare cells": "#ff00ff",
    "clock tree": "#000000",
}
MACRO_FILL = "#f4f4f4"
MACRO_FRAME = "#303030"

CLOCK_NAMES = re.compile(r"(clkbuf|clkload|clkleaf|clk_tap|sram_clkbuf|delaybuf)")
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
TURNED = ("E", "W", "FE", "FW")

# the bitmap font at default-font-size 1, measured on klayout 0.30
FONT_SIZE = "1"
CHAR_WIDTH = 9
LINE_HEIGHT = 16

MARGIN = 12
ROW_PITCH = 20
SWATCH = 12
MAX_DIE_HEIGHT = 760
SMALL_UNIT_CELLS = 50
MIN_CELL_PIXELS = 2


def read_lef(paths):
    sizes = {}
    blocks = set()
    skipped = set()
    for path in paths:
        macro = None
        in_properties = False
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    in_properties = True
                elif in_properties:
                    in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    kind = " ".join(words[1:]).rstrip(" ;")
                    if kind.startswith(("BLOCK", "RING", "PAD")):
                        blocks.add(macro)
                    if kind.startswith(SKIPPED_CLASSES):
                        skipped.add(macro)
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, blocks, skipped


def read_def(path):
    design = "design"
    scale = 1000
    die = []
    statements = []
    in_components = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[:2] == ["END", "COMPONENTS"]:
                    break
                statements.append(line)
            elif words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "COMPONENTS":
                in_components = True

    # a component can run over several lines, so split on the semicolons
    components = []
    for statement in " ".join(statements).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        for index, word in enumerate(words[:-5]):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y = int(words[index + 2]), int(words[index + 3])
                components.append((words[1], words[2], x, y, words[index + 5]))
                break
    return design, scale, die, components


def unit_of(name):
    parts = re.split(r"(?<!\\)/", name)
    leaf = parts[-1]
    if CLOCK_NAMES.match(leaf):
        return "clock tree"

    # flattened modules keep their path only in register names (u_fetch.beat_data[3]$_DFFE_PP_)
    if len(parts) > 1:
        scopes = parts[0].replace("\\", "").split(".")
    else:
        scopes = leaf.replace("\\", "").split(".")[:-1]
    scopes = [s for s in scopes if not s.startswith("g_")]
    if scopes:
        return re.sub(r"\[\d+\]", "", scopes[0])

    if leaf.startswith("spare_"):
        return "spare cells"
    if leaf.startswith("hold"):
        return "hold buffers"
    return "top level"


def short_name(name):
    words = []
    for part in re.split(r"[/.]", name.replace("\\", "")):
        if part in ("u_macro", "u_ram"):
            continue
        match = re.fullmatch(r"g_(\w+)\[(\d+)\]", part)
        words.append(match.group(1) + match.group(2) if match else part)
    return words


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=800)
    args = parser.parse_args()

    sizes, blocks, skipped = read_lef(args.lef)
    design, scale, die, components = read_def(args.def_file)
    if not die:
        sys.exit(f"{args.def_file}: no DIEAREA")

    # macros and cells by unit
    macros = []
    cells = {}
    missing = set()
    for name, master, x, y, orient in components:
        if master in skipped:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = (round(size * scale) for size in sizes[master])
        if orient in TURNED:
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master in blocks:
            macros.append((name, master, box))
        else:
            cells.setdefault(unit_of(name), []).append(box)
    if missing:
        sys.exit(f"{args.def_file}: no LEF size for " + ", ".join(sorted(missing)))

    # a lone small unit keeps its own colour and name
    units = sorted((u for u in cells if u not in CLASS_COLORS), key=lambda u: -len(cells[u]))
    large = [u for u in units if len(cells[u]) >= SMALL_UNIT_CELLS][:len(UNIT_COLORS) - 1]
    if len(units) - len(large) > 1:
        for unit in units[len(large):]:
            cells.setdefault("small units", []).extend(cells.pop(unit))
        units = large
    colors = dict(zip(units, UNIT_COLORS))
    colors.update(CLASS_COLORS)
    classes = units + [c for c in CLASS_COLORS if c in cells]

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    die_box = db.Box(min(xs), min(ys), max(xs), max(ys))

    # legend entries, then the die scale in database units per pixel
    masters = Counter(master for _, master, _ in macros)
    entries = [(c, f"{c}  {len(cells[c])}") for c in classes]
    entries += [("macro", f"{m}  x{n}") for m, n in sorted(masters.items())]
    title = f"{design}  {die_box.width() / scale:.1f} x {die_box.height() / scale:.1f} um"
    longest = max([len(text) for _, text in entries] + [len(title) - 2])
    column = SWATCH + 8 + CHAR_WIDTH * longest + 2 * MARGIN
    aspect = die_box.width() / die_box.height()
    wide = aspect > 1.3
    if wide:
        die_pixels = args.width - 2 * MARGIN
        columns = max(1, die_pixels // column)
        rows = math.ceil(len(entries) / columns)
        die_height = round(die_pixels / aspect)
        height = 2 * MARGIN + die_height + MARGIN + LINE_HEIGHT + rows * ROW_PITCH + MARGIN
    else:
        die_height = min(MAX_DIE_HEIGHT, round((args.width - 2 * MARGIN - column) / aspect))
        die_pixels = round(die_height * aspect)
        height = die_height + 2 * MARGIN
    pixel = die_box.width() / die_pixels

    layout = db.Layout()
    layout.dbu = 1.0 / scale
    top = layout.create_cell(design)
    numbers = {}

    def shapes(key):
        numbers.setdefault(key, len(numbers) + 1)
        return top.shapes(layout.layer(numbers[key], 0))

    def text(string, x, y, centred=False):
        label = db.Text(string, db.Trans(round(x), round(y)))
        label.valign = db.VAlign.VAlignCenter
        if centred:
            label.halign = db.HAlign.HAlignCenter
        shapes("text").insert(label)

    shapes("die").insert(db.Polygon([db.Point(x, y) for x, y in die]) if len(die) > 2 else db.Polygon(die_box))
    # grow tiny cells to two pixels about their centre, or the sparse top shows almost none
    least = round(MIN_CELL_PIXELS * pixel)
    for unit in classes:
        layer = shapes(unit)
        for box in cells[unit]:
            grow_x = max(0, least - box.width()) // 2
            grow_y = max(0, least - box.height()) // 2
            layer.insert(box.enlarged(grow_x, grow_y))

    # macro names stack their words when the box is too narrow for one line
    for name, _, box in macros:
        shapes("macro").insert(box)
        words = short_name(name)
        if CHAR_WIDTH * len(" ".join(words)) < box.width() / pixel - 4:
            words = [" ".join(words)]
        text("\n".join(words), box.center().x, box.center().y, centred=True)

    if wide:
        left = die_box.left
        top_y = die_box.bottom - MARGIN * pixel
    else:
        left = die_box.right + 2 * MARGIN * pixel
        top_y = die_box.top
    text(title, left, top_y - LINE_HEIGHT / 2 * pixel)
    per_column = rows if wide else len(entries)
    for index, (key, string) in enumerate(entries):
        x = left + (index // per_column) * column * pixel
        y = top_y - (LINE_HEIGHT + (index % per_column + 0.5) * ROW_PITCH + 4) * pixel
        half = SWATCH / 2 * pixel
        shapes(key).insert(db.Box(round(x), round(y - half), round(x + 2 * half), round(y + half)))
        text(string, x + (SWATCH + 8) * pixel, y)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-font-size", FONT_SIZE)
    view.set_config("text-point-mode", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # later layers are drawn over earlier ones, so the few clock and spare cells come last
    def show(key, fill, frame, width=1, hollow=False):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{numbers[key]}/0@1"
        properties.fill_color = int(fill[1:], 16)
        properties.frame_color = int(frame[1:], 16)
        properties.dither_pattern = 1 if hollow else 0
        properties.width = width
        view.insert_layer(view.end_layers(), properties)

    if macros:
        show("macro", MACRO_FILL, MACRO_FRAME, width=2)
    order = ["top level", "hold buffers", "small units"] + units + ["spare cells", "clock tree"]
    for key in order:
        if key in cells:
            show(key, colors[key], colors[key])
    show("die", "#000000", "#000000", hollow=True)
    # a white frame hides the dot that klayout puts at every text origin
    show("text", "#000000", "#ffffff")

    left = die_box.left - MARGIN * pixel
    top_y = die_box.top + MARGIN * pixel
    view.zoom_box(db.DBox(left, top_y - height * pixel, left + args.width * pixel, top_y) * layout.dbu)
    view.save_image(args.out, args.width, height)


if __name__ == "__main__":
    main()
