#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
SWAPPED = {"W", "E", "FW", "FE"}

# layer, fill, frame, dither pattern
STYLES = {
    "die": (0xffffff, 0x000000, 1),
    "cells": (0x8c8c8c, 0x8c8c8c, 0),
    "clock": (0xd02020, 0xd02020, 0),
    "macros": (0xcfe3f7, 0x1f4e8c, 0),
    "pins": (0xe07000, 0xe07000, 0),
    "labels": (0x000000, 0x000000, 1),
}


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    components = []
    pins = []
    die = None
    units = 1000.0
    section = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                die = [number / units for number in numbers]
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if placed:
                    components.append((words[1].replace("\\", ""), words[2], float(placed.group(1)) / units,
                                       float(placed.group(2)) / units, placed.group(3)))
            elif section == "PINS":
                if words[0] == "-":
                    pin = {"name": words[1], "special": "SPECIAL" in words, "rect": None}
                    pins.append(pin)
                layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer and pin["rect"] is None:
                    pin["rect"] = [float(layer.group(index)) / units for index in range(2, 6)]
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if placed:
                    pin["at"] = (float(placed.group(1)) / units, float(placed.group(2)) / units)
    return die, components, pins


def main():
    parser = argparse.ArgumentParser(description="floorplan picture of a placed or routed DEF, without wiring")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    arguments = parser.parse_args()

    sizes = macro_sizes(arguments.lef)
    die, components, pins = read_def(arguments.def_path)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("floorplan")
    layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(STYLES)}

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))

    box("die", *die)
    counts = {"cells": 0, "clock": 0, "macros": 0}
    for name, master, x, y, orientation in components:
        if PHYSICAL_CELLS.match(master):
            continue
        if master not in sizes:
            raise SystemExit(f"no LEF size for {master}")
        width, height = sizes[master]
        if orientation in SWAPPED:
            width, height = height, width
        if master.startswith("fake"):
            box("macros", x, y, x + width, y + height)
            rule = re.match(r"^rule\[(\d+)\]\.", name)
            label = f"rule {rule.group(1)}" if rule else "template" if "template" in name else "slip" if "slip" in name else name
            text = db.DText(label, db.DTrans(db.DTrans.R90, x + width / 2, y + height / 2))
            text.size = 5.0
            text.halign = db.HAlign.HAlignCenter
            text.valign = db.VAlign.VAlignCenter
            top.shapes(layers["labels"]).insert(text)
            counts["macros"] += 1
        elif name.startswith(("clkbuf", "clkload", "clk_core_")) or "_leaf_" in name or master.startswith("ICG"):
            box("clock", x, y, x + width, y + height)
            counts["clock"] += 1
        else:
            box("cells", x, y, x + width, y + height)
            counts["cells"] += 1

    # pins drawn larger than their shapes, so that the sides read at this scale
    for pin in pins:
        if pin["special"] or pin["rect"] is None or "at" not in pin:
            continue
        x, y = pin["at"]
        if y <= die[1] + 1 or y >= die[3] - 1:
            box("pins", x - 0.4, y - 2.0, x + 0.4, y + 2.0)
        else:
            box("pins", x - 2.0, y - 0.4, x + 2.0, y + 0.4)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-font", "1")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (fill, frame, dither) in STYLES.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{list(STYLES).index(name) + 1}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0] - 6, die[1] - 6, die[2] + 6, die[3] + 6))
    height = int(arguments.width * (die[3] - die[1] + 12) / (die[2] - die[0] + 12))
    view.save_image(arguments.out, arguments.width, height)
    print(f"{counts['cells']} cells, {counts['clock']} clock buffers, {counts['macros']} macros, "
          f"{sum(1 for pin in pins if not pin['special'])} pins")


if __name__ == "__main__":
    main()
