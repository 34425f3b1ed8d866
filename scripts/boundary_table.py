#!/usr/bin/env python3
# ============================================================================
# boundary_table.py : pins, supply straps and keep-out from the final DEF
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import document  # noqa: E402

# Ports in the order of the interface's port table.
PORT_ORDER = ["clk", "rst_n", "desc_valid", "desc_ready", "desc_data", "refw_valid", "refw_ready", "refw_data",
              "recon_valid", "recon_ready", "recon_data", "pred_valid", "pred_ready", "pred_data",
              "scan_en", "scan_in", "scan_out"]


def statements(path, wanted):
    """Statements of the wanted DEF sections as word lists, and the header words."""
    found = defaultdict(list)
    header = []
    section = None
    words = []
    with open(path) as text:
        for line in text:
            start = re.match(r"^([A-Z]+)\s+\d+\s*;", line)
            if start and section is None:
                section = start.group(1)
                words = []
                continue
            if section and line.startswith("END " + section):
                section = None
                continue
            if section is None:
                header.append(line.split())
                continue
            if section not in wanted:
                continue
            for word in line.split():
                if word == ";":
                    found[section].append(words)
                    words = []
                else:
                    words.append(word)
    return found, header


def pins(found, units, die):
    """Signal ports by bus, with edge, layers and positions along the edge."""
    buses = defaultdict(list)
    supplies = {}
    for words in found["PINS"]:
        name = words[1]
        if "SPECIAL" in words:
            layers = [words[i + 1] for i, w in enumerate(words) if w == "LAYER"]
            boxes = [[float(words[i + k]) / units for k in (3, 4, 7, 8)]
                     for i, w in enumerate(words) if w == "LAYER"]
            place = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
            origin = (float(words[place + 2]) / units, float(words[place + 3]) / units)
            supplies[name] = [(layer, origin[0] + box[0], origin[1] + box[1], origin[0] + box[2], origin[1] + box[3])
                              for layer, box in zip(layers, boxes)]
            continue
        layer = words[words.index("LAYER") + 1]
        place = words.index("FIXED") if "FIXED" in words else words.index("PLACED")
        x = float(words[place + 2]) / units
        y = float(words[place + 3]) / units
        edge = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda entry: entry[1])[0]
        buses[re.sub(r"\[\d+\]$", "", name)].append((edge, layer, x if edge in ("north", "south") else y))
    return buses, supplies


def stripes(found, units):
    """Supply stripes on M8 and M9 of each special net."""
    shapes = defaultdict(list)
    for words in found["SPECIALNETS"]:
        net = words[1]
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "NEW") and words[index + 1] in ("M8", "M9"):
                layer = words[index + 1]
                width = float(words[index + 2]) / units
                points = []
                index += 3
                while index < len(words) and words[index] not in ("NEW",):
                    if words[index] == "(":
                        points.append((words[index + 1], words[index + 2]))
                        index += 4
                        continue
                    index += 1
                if len(points) == 2 and width > 0:
                    (x0, y0), (x1, y1) = points
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    shapes[(net, layer)].append((width, float(x0) / units, float(y0) / units,
                                                 float(x1) / units, float(y1) / units))
                continue
            index += 1
    return shapes


def crossings(found, units, box):
    """Nets of each layer with a wire over the box."""
    nets = defaultdict(set)
    for section in ("NETS", "SPECIALNETS"):
        for words in found[section]:
            layer = None
            last = None
            half = 0.0
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words) and re.fullmatch(r"M\d+", words[index + 1]):
                    layer = words[index + 1]
                    last = None
                    half = 0.0
                    if section == "SPECIALNETS" and re.fullmatch(r"\d+", words[index + 2]):
                        half = float(words[index + 2]) / units / 2
                    index += 2
                    continue
                if word == "RECT":
                    # a patch given as offsets from the last point
                    index += 6
                    continue
                if word == "(" and layer:
                    x = last[0] if words[index + 1] == "*" else float(words[index + 1]) / units
                    y = last[1] if words[index + 2] == "*" else float(words[index + 2]) / units
                    if last is not None:
                        low_x, high_x = min(last[0], x) - half, max(last[0], x) + half
                        low_y, high_y = min(last[1], y) - half, max(last[1], y) + half
                        if low_x < box[2] and high_x > box[0] and low_y < box[3] and high_y > box[1]:
                            nets[layer].add(words[1])
                    last = (x, y)
                    index += 3
                    continue
                index += 1
    return {layer: len(names) for layer, names in nets.items()}


def spread(values):
    low, high = min(values), max(values)
    return f"{low:.3f}" if abs(high - low) < 0.0005 else f"{low:.3f} to {high:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the flow")
    parser.add_argument("--document", help="document whose 'pins', 'supply' and 'keep-out' blocks take the tables")
    args = parser.parse_args()

    found, header = statements(args.def_file, {"PINS", "SPECIALNETS", "NETS", "BLOCKAGES"})
    units = 1000.0
    die = None
    for words in header:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if words and words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = [n / units for n in numbers[:4]]
    if die is None or not found["PINS"]:
        raise SystemExit(f"boundary_table: {args.def_file} has no DIEAREA or no PINS")

    # ------------------------------------------------------------ pins
    buses, supplies = pins(found, units, die)
    missing = [name for name in PORT_ORDER if name not in buses]
    extra = [name for name in buses if name not in PORT_ORDER]
    if missing or extra:
        raise SystemExit(f"boundary_table: ports missing {missing}, not in the interface {extra}")
    rows = []
    for name in PORT_ORDER:
        placed = buses[name]
        edges = sorted({edge for edge, _, _ in placed})
        layers = sorted({layer for _, layer, _ in placed})
        along = sorted(place for _, _, place in placed)
        pitch = ""
        if len(along) > 1:
            steps = {round(b - a, 3) for a, b in zip(along, along[1:])}
            pitch = f"{min(steps):.3f}" if len(steps) == 1 else f"{min(steps):.3f} to {max(steps):.3f}"
        rows.append([name, ", ".join(edges), ", ".join(layers), str(len(placed)), spread(along), pitch])
    pin_table = document.table("Signal pins", ["Port", "Edge", "Layer", "Pins", "Position (um)", "Pitch (um)"],
                               rows, right=("Pins",))

    # ------------------------------------------------------------ supply
    shapes = stripes(found, units)
    rows = []
    for net in sorted(supplies):
        for layer in ("M8", "M9"):
            pin_shapes = [shape for shape in supplies[net] if shape[0] == layer]
            straps = shapes.get((net, layer), [])
            if not straps and not pin_shapes:
                continue
            horizontal = all(abs(s[2] - s[4]) < 0.001 for s in straps) if straps else \
                all(s[3] - s[1] > s[4] - s[2] for s in pin_shapes)
            if straps:
                width = spread([s[0] for s in straps])
                centers = sorted(s[2] if horizontal else s[1] for s in straps)
                extent = spread([min(s[1], s[3]) if horizontal else min(s[2], s[4]) for s in straps]) + " to " + \
                    spread([max(s[1], s[3]) if horizontal else max(s[2], s[4]) for s in straps])
            else:
                width = spread([(s[4] - s[2]) if horizontal else (s[3] - s[1]) for s in pin_shapes])
                centers = sorted((s[2] + s[4]) / 2 if horizontal else (s[1] + s[3]) / 2 for s in pin_shapes)
                extent = spread([s[1] if horizontal else s[2] for s in pin_shapes]) + " to " + \
                    spread([s[3] if horizontal else s[4] for s in pin_shapes])
            steps = {round(b - a, 3) for a, b in zip(centers, centers[1:])}
            rows.append([net, layer, "horizontal" if horizontal else "vertical", "pin" if pin_shapes else "strap",
                         str(len(centers)), width, f"{min(centers):.3f} to {max(centers):.3f}",
                         spread(sorted(steps)) if steps else "", extent])
    supply_table = document.table("Supply stripes", ["Net", "Layer", "Direction", "Kind", "Stripes", "Width (um)",
                                                     "Centers (um)", "Pitch (um)", "Extent (um)"],
                                  rows, right=("Stripes",))

    # ------------------------------------------------------------ keep-out
    boxes = defaultdict(list)
    for words in found["BLOCKAGES"]:
        numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
        kind = words[2] if words[1] == "LAYER" else words[1]
        boxes[tuple(numbers[:4])].append(kind)
    if len(boxes) != 1:
        raise SystemExit(f"boundary_table: {len(boxes)} blockage boxes, the keep-out has one")
    box, kinds = next(iter(boxes.items()))
    counts = crossings(found, units, box)
    rows = [[f"M{level}", "yes" if f"M{level}" in kinds else "no", document.number(counts.get(f"M{level}", 0))]
            for level in range(1, 10)]
    rows.insert(0, ["cells", "yes" if "PLACEMENT" in kinds else "no", ""])
    keepout_table = document.table(
        f"Keep-out at x {box[0]:.3f} to {box[2]:.3f} um, y {box[1]:.3f} to {box[3]:.3f} um",
        ["Layer", "Blocked", "Nets of the block over it"], rows,
        right=("Nets of the block over it",))

    print("\n\n".join([pin_table, supply_table, keepout_table]))
    if args.document:
        document.replace(args.document, "pins", pin_table)
        document.replace(args.document, "supply", supply_table)
        document.replace(args.document, "keep-out", keepout_table)


if __name__ == "__main__":
    main()
