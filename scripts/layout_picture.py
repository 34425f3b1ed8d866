#!/usr/bin/env python3
# ============================================================================
# layout_picture.py : floorplan and congestion pictures of the layout
# ============================================================================

import argparse
import os
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings  # noqa: E402

DBU = 0.001

# ---------------------------------------------------------------- colours
LANE_COLOURS = [0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B, 0xE377C2, 0x17BECF]
PORT_COLOUR = 0x000000
SPARE_COLOUR = 0x00D000
CELL_COLOUR = 0xD0D0D0
MACRO_COLOUR = 0x505050
KEEPOUT_COLOUR = 0xE00000
TEXT_COLOUR = 0x202020
MACRO_NAMES = {"u_interbuf": "IB", "u_refwin": "RW", "u_neighbor": "NB", "u_weight": "WM"}
# Horizontal layers in warm colours, vertical ones in cold.
LAYER_COLOURS = {"M2": 0xE00000, "M3": 0x0060E0, "M4": 0xFF9000, "M5": 0x00A0A0, "M6": 0xC000C0, "M7": 0x404040}


def read_def(path):
    """Die, components and pins of a DEF; reading stops where the nets begin."""
    die = None
    units = 1000.0
    components = []
    pins = []
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] in ("SPECIALNETS", "NETS"):
                break
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
                die = (numbers[0], numbers[1], numbers[2], numbers[3])
            elif words[0] in ("COMPONENTS", "PINS") and len(words) == 3:
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section:
                statement.extend(words)
                if ";" in words:
                    if section == "COMPONENTS":
                        components.append(component(statement, units))
                    else:
                        pins.append(pin(statement, units))
                    statement = []
    return die, [c for c in components if c], [p for p in pins if p]


def component(words, units):
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "FIRM", "COVER") and words[index + 1] == "(":
            x = float(words[index + 2]) / units
            y = float(words[index + 3]) / units
            return words[1], words[2], x, y, words[index + 5]
    return None


def pin(words, units):
    layer = None
    shape = None
    place = None
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
            numbers = [float(w) / units for w in words[index + 2:index + 10] if re.fullmatch(r"-?\d+", w)]
            shape = numbers[:4]
        if word in ("PLACED", "FIXED") and words[index + 1] == "(":
            place = (float(words[index + 2]) / units, float(words[index + 3]) / units)
    if layer is None or place is None:
        return None
    return words[1], layer, place[0] + shape[0], place[1] + shape[1], place[0] + shape[2], place[1] + shape[3]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def keepout_box(flow, die):
    width = die[2] - die[0]
    height = die[3] - die[1]
    size = float(flow["keepout_size"])
    center_x = float(flow["keepout_center_x"]) * width
    center_y = float(flow["keepout_center_y"]) * height
    return (center_x - size / 2, center_y - size / 2, center_x + size / 2, center_y + size / 2)


# ---------------------------------------------------------------- drawing
# The viewer's text font is a bitmap of fixed size, about this many pixels.
CHARACTER_PIXELS = 7
LINE_PIXELS = 16


class Picture:
    def __init__(self, bounds, width):
        """A picture of bounds (left, bottom, right, top in um), width pixels wide."""
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.bounds = db.DBox(*bounds)
        self.width = width
        self.scale = self.bounds.width() / width

    def layer(self, fill, frame=None, pattern=0):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, fill, frame, pattern))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def text(self, layer, string, x, y):
        self.top.shapes(layer).insert(db.DText(string, db.DTrans(x, y)))
        return x + (len(string) + 1) * CHARACTER_PIXELS * self.scale

    def save(self, path, note):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-font", "0")
        view.set_config("text-color", f"#{TEXT_COLOUR:06x}")
        index = view.show_layout(self.layout, False)
        view.clear_layers()
        for layer, fill, frame, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = fill
            node.frame_color = fill if frame is None else frame
            node.dither_pattern = pattern
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = int(round(self.width * self.bounds.height() / self.bounds.width()))
        view.save_image_with_options(path, self.width, height, 0, 1, 0, self.bounds, False)
        add_note(path, note)


def add_note(path, note):
    """Puts a tEXt chunk that names the generator in front of the PNG's image data."""
    with open(path, "rb") as image:
        data = image.read()
    body = b"Comment\0" + note.encode("latin-1", "replace")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    place = data.index(b"IDAT") - 4
    with open(path, "wb") as image:
        image.write(data[:place] + chunk + data[place:])


def legend(picture, layers, layer, label, x, y):
    """Legend entry at x, y; returns where the next one starts."""
    side = 10 * picture.scale
    picture.box(layer, x, y, x + side, y + side)
    return picture.text(layers["text"], label, x + 1.5 * side, y) + side


def outline(picture, layer, box, line=0.4):
    left, bottom, right, top = box
    picture.box(layer, left, bottom, right, bottom + line)
    picture.box(layer, left, top - line, right, top)
    picture.box(layer, left, bottom, left + line, top)
    picture.box(layer, right - line, bottom, right, top)


def cell_box(sizes, master, x, y, orient):
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def macro_label(name):
    found = re.match(r"(u_[a-z]+)\..*u_bank\D*(\d+)", name.replace("\\", ""))
    return f"{MACRO_NAMES[found.group(1)]}{found.group(2)}" if found else ""


def draw_floorplan(picture, die, macros, keepout, offset, layers, labels):
    """Die outline, macros and the keep-out, shifted by offset."""
    dx, dy = offset
    line = 1.5 * picture.scale
    outline(picture, layers["die"], (die[0] + dx, die[1] + dy, die[2] + dx, die[3] + dy), line)
    for name, box in macros:
        shifted = (box[0] + dx, box[1] + dy, box[2] + dx, box[3] + dy)
        picture.box(layers["macro_fill"], *shifted)
        outline(picture, layers["macro"], shifted, line)
        if labels:
            picture.text(layers["text"], macro_label(name), shifted[0] + 4 * picture.scale,
                         shifted[3] - LINE_PIXELS * picture.scale)
    shifted = (keepout[0] + dx, keepout[1] + dy, keepout[2] + dx, keepout[3] + dy)
    picture.box(layers["keepout"], *shifted)
    outline(picture, layers["keepout_frame"], shifted, line)


def common_layers(picture):
    return {
        "cells": picture.layer(CELL_COLOUR),
        "macro_fill": picture.layer(0xF2F2F2),
        "macro": picture.layer(MACRO_COLOUR),
        "keepout": picture.layer(KEEPOUT_COLOUR, pattern=5),
        "keepout_frame": picture.layer(KEEPOUT_COLOUR),
        "die": picture.layer(0x000000),
    }


# ---------------------------------------------------------------- floorplan picture
def floorplan(args):
    flow = settings.read(args.settings)
    sizes = lef_sizes(args.lef)
    die, components, pins = read_def(args.def_file)
    keepout = keepout_box(flow, die)

    lanes = {}
    ports = set()
    with open(args.slices) as table:
        next(table)
        for line in table:
            name = line.split("\t")[0]
            found = re.search(r"g_lane\\?\[(\d+)\\?\]", name)
            if found:
                lanes[name] = int(found.group(1))
            else:
                ports.add(name)

    # two legend lines under the die
    margin = 4.0
    scale = (die[2] - die[0] + 2 * margin) / args.width
    bounds = (die[0] - margin, die[1] - margin - 2 * LINE_PIXELS * scale, die[2] + margin, die[3] + margin)
    picture = Picture(bounds, args.width)
    layers = common_layers(picture)
    lane_layers = [picture.layer(colour) for colour in LANE_COLOURS]
    port_layer = picture.layer(PORT_COLOUR)
    spare_layer = picture.layer(SPARE_COLOUR, 0x006000)
    pin_layer = picture.layer(0x606060)
    layers["text"] = picture.layer(0xFFFFFF)

    macros = []
    spare_prefix = flow["spare_prefix"]
    spares = {}
    for name, master, x, y, orient in components:
        box = cell_box(sizes, master, x, y, orient)
        if name.startswith(spare_prefix):
            group = spares.setdefault(name[:len(spare_prefix) + 4], list(box))
            group[:] = [min(group[0], box[0]), min(group[1], box[1]), max(group[2], box[2]), max(group[3], box[3])]
        elif master.startswith("fakeram_"):
            macros.append((name, box))
        elif name in lanes:
            picture.box(lane_layers[lanes[name]], *box)
        elif name in ports:
            picture.box(port_layer, *box)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            picture.box(layers["cells"], *box)
    draw_floorplan(picture, die, macros, keepout, (0.0, 0.0), layers, True)

    # A spare group is one row high, so it is drawn 3 um tall to show.
    for left, bottom, right, top in spares.values():
        middle = (bottom + top) / 2
        picture.box(spare_layer, left, middle - 1.5, right, middle + 1.5)

    # ports as ticks across the die edge
    tick = 3 * picture.scale
    for name, layer, left, bottom, right, top in pins:
        middle_x = (left + right) / 2
        middle_y = (bottom + top) / 2
        if middle_x <= die[0] + 0.5 or middle_x >= die[2] - 0.5:
            picture.box(pin_layer, middle_x - tick, middle_y - 0.1, middle_x + tick, middle_y + 0.1)
        else:
            picture.box(pin_layer, middle_x - 0.1, middle_y - tick, middle_x + 0.1, middle_y + tick)

    x = die[0]
    y = die[1] - margin - LINE_PIXELS * scale
    for lane, layer in enumerate(lane_layers):
        x = legend(picture, layers, layer, f"lane {lane}", x, y)
    x = legend(picture, layers, port_layer, "port registers", x, y)
    legend(picture, layers, spare_layer, "spare cells", x, y)
    x = legend(picture, layers, layers["keepout"], "keep-out", die[0], y - LINE_PIXELS * scale)
    picture.text(layers["text"], "   ".join(f"{short} {unit}" for unit, short in MACRO_NAMES.items()),
                 x, y - LINE_PIXELS * scale)

    picture.save(args.out, f"Generated by scripts/layout_picture.py from {args.def_file}")
    print(f"picture: {args.out}, {len(lanes)} slice and {len(ports)} port registers, {len(macros)} macros, "
          f"{len(spares)} spare groups")


# ---------------------------------------------------------------- congestion picture
def read_overflow(path):
    """Gcell edges over capacity: layer, box and tracks over."""
    found = []
    with open(path) as table:
        next(table)
        for line in table:
            layer, left, bottom, right, top, capacity, usage = line.split("\t")
            found.append((layer, float(left), float(bottom), float(right), float(top), int(usage) - int(capacity)))
    return found


def congestion(args):
    flow = settings.read(args.settings)
    sizes = lef_sizes(args.lef)
    maps = []
    for entry in args.map:
        label, paths = entry.split("=", 1)
        table, def_file = paths.split(",")
        die, components, pins = read_def(def_file)
        maps.append((label, read_overflow(table), die, components))
    die = maps[0][2]
    keepout = keepout_box(flow, die)

    # panels side by side, a title line over each and a legend line under them
    margin = 4.0
    gap = 12.0
    panel = die[2] - die[0] + gap
    scale = (len(maps) * panel - gap + 2 * margin) / args.width
    bounds = (die[0] - margin, die[1] - margin - LINE_PIXELS * scale,
              die[0] + len(maps) * panel - gap + margin, die[3] + margin + 1.5 * LINE_PIXELS * scale)
    picture = Picture(bounds, args.width)
    layers = common_layers(picture)
    layers["text"] = picture.layer(0xFFFFFF)
    overflow_layers = {name: picture.layer(colour) for name, colour in LAYER_COLOURS.items()}

    # Each gcell over capacity is drawn as a square of several pixels, so that
    # a single one stays visible, and the lower the layer the larger the
    # square, so that layers over the same gcell all show.
    sizes_by_layer = {name: (4.0 - 0.5 * index) * scale for index, name in enumerate(LAYER_COLOURS)}
    for index, (label, edges, die, components) in enumerate(maps):
        dx = index * panel
        macros = []
        for name, master, x, y, orient in components:
            box = cell_box(sizes, master, x, y, orient)
            if master.startswith("fakeram_"):
                macros.append((name, box))
            elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
                picture.box(layers["cells"], box[0] + dx, box[1], box[2] + dx, box[3])
        draw_floorplan(picture, die, macros, keepout, (dx, 0.0), layers, False)
        totals = {}
        for layer, left, bottom, right, top, over in edges:
            middle_x = (left + right) / 2 + dx
            middle_y = (bottom + top) / 2
            half = sizes_by_layer[layer]
            picture.box(overflow_layers[layer], middle_x - half, middle_y - half, middle_x + half, middle_y + half)
            totals[layer] = totals.get(layer, 0) + over
        detail = ", ".join(f"{layer} {totals[layer]}" for layer in LAYER_COLOURS if totals.get(layer))
        picture.text(layers["text"], f"{label}: {sum(totals.values())} tracks over" + (f" ({detail})" if detail else ""),
                     die[0] + dx, die[3] + margin)

    x = die[0]
    y = die[1] - margin - LINE_PIXELS * scale
    for name, layer in overflow_layers.items():
        x = legend(picture, layers, layer, name, x, y)
    x = legend(picture, layers, layers["cells"], "cells", x, y)
    legend(picture, layers, layers["keepout"], "keep-out", x, y)

    picture.save(args.out, f"Generated by scripts/layout_picture.py from {', '.join(args.map)}")
    print(f"picture: {args.out}, {len(maps)} maps")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["floorplan", "congestion"])
    parser.add_argument("--def", dest="def_file", help="final DEF, for the floorplan")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--slices", help="slices.tsv of the flow, for the floorplan")
    parser.add_argument("--map", action="append", default=[],
                        help="LABEL=OVERFLOW,DEF: the first global route's overflow table and the placed DEF")
    parser.add_argument("--width", type=int, default=900, help="pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.kind == "floorplan":
        if not args.slices or not args.def_file:
            parser.error("floorplan needs --def and --slices")
        floorplan(args)
    else:
        if not args.map:
            parser.error("congestion needs --map")
        congestion(args)


if __name__ == "__main__":
    main()
