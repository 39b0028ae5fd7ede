#!/usr/bin/env python3
"""Picture of global-route congestion: overflowed gcells over the SRAM columns and the outline."""

import re
import sys

import klayout.db as db
import klayout.lay as lay

SRAM_SIZES = {"fakeram_256x64": (16.72, 42.0), "fakeram_256x128": (16.72, 84.0)}

# layer: (label, fill colour)
LAYERS = {
    1: ("die", 0xffffff),
    2: ("SRAM", 0x9090a0),
    3: ("overflow 1 track", 0xf0c000),
    4: ("overflow 2 or 3 tracks", 0xf07000),
    5: ("overflow 4 tracks or more", 0xd00000),
}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    macros = []
    pattern = r"^\s*- \S+ (fakeram_256x\d+) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\w+)"
    for master, x, y, orientation in re.findall(pattern, text, re.M):
        width, height = SRAM_SIZES[master]
        macros.append((int(x) / units, int(y) / units, width, height))
    if len(macros) != 36:
        sys.exit(f"{path}: found {len(macros)} SRAMs, not 36")
    return die, macros


def read_congestion(path):
    boxes = []
    for overflow, x0, y0, x1, y1 in re.findall(
            r"congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        boxes.append((int(overflow), float(x0), float(y0), float(x1), float(y1)))
    if not boxes and "violation type" in open(path).read():
        sys.exit(f"{path}: congestion entries without a readable box")
    return boxes


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: congestion_picture.py PLACED.def CONGESTION.rpt PICTURE.png")
    def_path, report_path, picture = sys.argv[1:]
    die, macros = read_def(def_path)
    boxes = read_congestion(report_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    layer = {number: layout.layer(number, 0) for number in LAYERS}
    top.shapes(layer[1]).insert(db.DBox(*die))
    for x, y, width, height in macros:
        top.shapes(layer[2]).insert(db.DBox(x, y, x + width, y + height))
    for overflow, x0, y0, x1, y1 in boxes:
        level = 3 if overflow == 1 else 4 if overflow <= 3 else 5
        top.shapes(layer[level]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, False)
    view.clear_layers()
    for number, (label, colour) in LAYERS.items():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0"
        node.name = label
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 1 if number == 1 else 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    view.save_image(picture, 1400, 720)
    total = sum(box[0] for box in boxes)
    print(f"{len(boxes)} overflowed gcell edges, {total} tracks over, {len(macros)} SRAMs drawn")


if __name__ == "__main__":
    main()
