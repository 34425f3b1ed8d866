#!/usr/bin/env python3
# ============================================================================
# check_abstract.py : hand-off LEF against the keep-out and pin edges
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings  # noqa: E402

EDGES = ("west", "north", "east", "south")


def pairs(value):
    """A Tcl list of name and layer list pairs, one level of braces deep."""
    words = [group or word for group, word in re.findall(r"\{([^{}]*)\}|(\S+)", value)]
    return [(words[index], words[index + 1].split()) for index in range(0, len(words), 2)]


def read_lef(path):
    """The first macro of a LEF: size, pins with their shapes, obstructions."""
    macro = {"name": None, "size": None, "pins": {}, "obstructions": []}
    pin = None
    layer = None
    inside = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and macro["name"] is None:
                macro["name"] = words[1]
            elif words[0] == "SIZE" and macro["size"] is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "direction": None, "shapes": []}
                macro["pins"][words[1]] = pin
                inside = "pin"
            elif words[0] == "OBS":
                inside = "obstruction"
            elif words[0] == "USE" and inside == "pin":
                pin["use"] = words[1]
            elif words[0] == "DIRECTION" and inside == "pin":
                pin["direction"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if re.match(r"^-?[\d.]+$", word)]
                shape = (layer, tuple(numbers[:4]))
                if inside == "pin":
                    pin["shapes"].append(shape)
                elif inside == "obstruction":
                    macro["obstructions"].append(shape)
            elif words[0] == "END" and inside == "obstruction" and len(words) == 1:
                inside = None
            elif words[0] == "END" and inside == "pin" and len(words) == 2 and words[1] in macro["pins"]:
                inside = None
    return macro


def overlap(first, second):
    return min(first[2], second[2]) > max(first[0], second[0]) and min(first[3], second[3]) > max(first[1], second[1])


def uncovered(rects, die):
    """Bounding box and area of the part of the die that no rectangle covers."""
    xs = sorted({die[0], die[2], *[value for rect in rects for value in (rect[0], rect[2])]})
    ys = sorted({die[1], die[3], *[value for rect in rects for value in (rect[1], rect[3])]})
    area = 0.0
    box = None
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            middle = ((left + right) / 2, (bottom + top) / 2)
            if any(rect[0] <= middle[0] <= rect[2] and rect[1] <= middle[1] <= rect[3] for rect in rects):
                continue
            area += (right - left) * (top - bottom)
            box = (left, bottom, right, top) if box is None else \
                (min(box[0], left), min(box[1], bottom), max(box[2], right), max(box[3], top))
    return box, area


def edge(rect, size):
    touching = []
    if rect[0] <= 0.0:
        touching.append("west")
    if rect[2] >= size[0]:
        touching.append("east")
    if rect[1] <= 0.0:
        touching.append("south")
    if rect[3] >= size[1]:
        touching.append("north")
    return touching[0] if len(touching) == 1 else None


def netlist_ports(path, top):
    text = open(path).read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S).group(1)
    names = set()
    for high, low, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        if high:
            names.update(f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1))
        else:
            names.add(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", help="hand-off netlist whose ports must all have pins")
    args = parser.parse_args()

    flow = settings.read(args.settings)
    macro = read_lef(args.lef)
    failed = 0

    def result(name, good, text):
        nonlocal failed
        print(f"{'PASS' if good else 'FAIL'}  {name:12s} {text}")
        failed += 0 if good else 1

    if macro["name"] is None or macro["size"] is None:
        result("macro", False, f"no macro with a size in {args.lef}")
        sys.exit(1)
    width, height = macro["size"]
    die = (0.0, 0.0, width, height)
    result("macro", macro["name"] == flow["design_top"], f"{macro['name']}, {width:.3f} x {height:.3f} um")

    # ------------------------------------------------------------ keep-out
    # The specified square, not the box that the flow widened to whole sites.
    size = float(flow["keepout_size"])
    center_x = float(flow["keepout_center_x"]) * width
    center_y = float(flow["keepout_center_y"]) * height
    keepout = (center_x - size / 2, center_y - size / 2, center_x + size / 2, center_y + size / 2)
    print(f"keep-out {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")
    print(f"{'layer':6s} {'rects':>5s} {'over keep-out':>13s}  {'open box':34s} {'open um2':>8s}")
    for layer in settings.words(flow["keepout_layers"]):
        rects = [rect for name, rect in macro["obstructions"] if name == layer]
        over = [rect for rect in rects if overlap(rect, keepout)]
        pins = [name for name, pin in macro["pins"].items() for shape in pin["shapes"]
                if shape[0] == layer and overlap(shape[1], keepout)]
        box, area = uncovered(rects, die)
        opened = "none" if box is None else " ".join(f"{value:.3f}" for value in box)
        print(f"{layer:6s} {len(rects):5d} {len(over):13d}  {opened:34s} {area:8.1f}")
        # Open over the whole keep-out, closed everywhere else but within
        # half a micron of it.
        within = box is not None and box[0] >= keepout[0] - 0.5 and box[1] >= keepout[1] - 0.5 \
            and box[2] <= keepout[2] + 0.5 and box[3] <= keepout[3] + 0.5
        good = bool(rects) and not over and not pins and within
        result(f"keepout_{layer}", good, f"{len(over)} obstructions and {len(pins)} pins over the keep-out, "
               + ("opened " + opened if box is not None else "no opening"))

    # ------------------------------------------------------------ pins
    sides = {}
    for edge_name in EDGES:
        for prefix, layers in pairs(flow[f"pins_{edge_name}"]):
            sides[prefix] = (edge_name, set(layers))
    supply_layers = set(settings.words(flow["route_supply_layers"]))
    groups = {}
    wrong = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            group = name
            layers = {shape[0] for shape in pin["shapes"]}
            if not pin["shapes"] or not layers <= supply_layers:
                wrong.append(f"{name} on {sorted(layers)}")
            groups.setdefault(group, {"count": 0, "edges": set(), "layers": {}, "along": []})
            entry = groups[group]
            entry["count"] += 1
            entry["edges"].add("area")
            for layer in layers:
                entry["layers"][layer] = entry["layers"].get(layer, 0) + len(pin["shapes"])
            continue
        prefix = next((prefix for prefix in sides if name.startswith(prefix)), None)
        if prefix is None:
            wrong.append(f"{name} belongs to no interface")
            continue
        expected_edge, expected_layers = sides[prefix]
        entry = groups.setdefault(prefix, {"count": 0, "edges": set(), "layers": {}, "along": []})
        entry["count"] += 1
        if len(pin["shapes"]) != 1:
            wrong.append(f"{name} has {len(pin['shapes'])} shapes")
        for layer, rect in pin["shapes"]:
            found = edge(rect, macro["size"])
            entry["edges"].add(found or "inside")
            entry["layers"][layer] = entry["layers"].get(layer, 0) + 1
            along = (rect[1] + rect[3]) / 2 if found in ("west", "east") else (rect[0] + rect[2]) / 2
            entry["along"].append(along)
            if found != expected_edge or layer not in expected_layers:
                wrong.append(f"{name} on {found or 'no edge'} {layer}, not {expected_edge} {'/'.join(sorted(expected_layers))}")

    print(f"{'group':8s} {'pins':>4s}  {'edge':6s} {'layers':18s} {'from um':>8s} {'to um':>8s}")
    for group, entry in groups.items():
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(entry["layers"].items()))
        span = (f"{min(entry['along']):8.3f} {max(entry['along']):8.3f}" if entry["along"] else f"{'':8s} {'':8s}")
        print(f"{group:8s} {entry['count']:4d}  {'/'.join(sorted(entry['edges'])):6s} {layers:18s} {span}")
    result("pins", not wrong, f"{len(macro['pins'])} pins on their edges and layers" if not wrong
           else f"{len(wrong)} pins misplaced, such as {'; '.join(wrong[:3])}")

    if args.netlist:
        ports = netlist_ports(args.netlist, macro["name"])
        signals = {name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
        missing = sorted(ports - signals)
        extra = sorted(signals - ports)
        result("ports", not missing and not extra, f"{len(ports)} netlist ports, {len(missing)} without a pin, "
               f"{len(extra)} pins without a port" + (f", such as {(missing + extra)[0]}" if missing or extra else ""))

    if failed:
        print(f"check_abstract: {failed} checks failed")
        sys.exit(1)
    print("check_abstract: all checks passed")


if __name__ == "__main__":
    main()
