#!/usr/bin/env python3
# ============================================================================
# floorplan.py : die and core of gpm_blender from the netlist
# ============================================================================

import argparse
import json
import math
import re
import sys

import settings


def lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE"):
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return sizes, classes


def netlist_masters(path):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    modules = 0
    masters = {}
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                modules += 1
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    if modules != 1:
        sys.exit(f"floorplan: {path} holds {modules} modules, a flat netlist has one")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    flow = settings.read(args.settings)
    utilization = float(flow["floorplan_utilization"])
    aspect = float(flow["floorplan_aspect"])
    margin = float(flow["floorplan_core_margin"])

    sizes, classes = lef_sizes(args.lef)
    site_width, row_height = sizes[flow["kit_site"]]

    # cell and macro area
    masters = netlist_masters(args.netlist)
    missing = sorted(name for name in masters if name not in sizes)
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    macros = 0
    flavors = {"L": 0, "R": 0, "SL": 0}
    for name, count in masters.items():
        width, height = sizes[name]
        if classes.get(name) == "BLOCK":
            macro_area += count * width * height
            macros += count
        else:
            cell_area += count * width * height
            cells += count
            flavor = name.rsplit("_", 1)[-1]
            if flavor in flavors:
                flavors[flavor] += count

    # core at the target utilization, die at the aspect ratio
    core_target = (cell_area + macro_area) / utilization
    a = aspect
    b = -2.0 * margin * (aspect + 1.0)
    c = 4.0 * margin * margin - core_target
    die_height = (-b + math.sqrt(b * b - 4.0 * a * c)) / (2.0 * a)
    rows = round((die_height - 2.0 * margin) / row_height)
    core_height = rows * row_height
    die_height = core_height + 2.0 * margin
    sites = round((aspect * die_height - 2.0 * margin) / site_width)

    # outline fixed at RTL freeze
    if "floorplan_frozen_rows" in flow:
        rows = int(flow["floorplan_frozen_rows"])
        sites = int(flow["floorplan_frozen_sites"])
        core_height = rows * row_height
        die_height = core_height + 2.0 * margin
    core_width = sites * site_width
    die_width = core_width + 2.0 * margin

    core = [margin, margin, margin + core_width, margin + core_height]
    die = [0.0, 0.0, die_width, die_height]
    figures = {
        "cells": cells,
        "macros": macros,
        "cell_area_um2": round(cell_area, 3),
        "macro_area_um2": round(macro_area, 3),
        "core_area_um2": round(core_width * core_height, 3),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "die_width_um": round(die_width, 3),
        "die_height_um": round(die_height, 3),
        "die_aspect": round(die_width / die_height, 4),
        "rows": rows,
        "sites": sites,
        "die": [round(v, 3) for v in die],
        "core": [round(v, 3) for v in core],
        "slvt_share": round(flavors["SL"] / cells, 4) if cells else 0.0,
        "lvt_share": round(flavors["L"] / cells, 4) if cells else 0.0,
        "rvt_share": round(flavors["R"] / cells, 4) if cells else 0.0,
    }
    with open(args.json, "w") as out:
        json.dump(figures, out, indent=2)
        out.write("\n")
    with open(args.tcl, "w") as out:
        out.write("# floorplan of gpm_blender from flow/floorplan.py\n")
        out.write(f"set floorplan_die      {{{' '.join(f'{v:.3f}' for v in die)}}}\n")
        out.write(f"set floorplan_core     {{{' '.join(f'{v:.3f}' for v in core)}}}\n")
        out.write(f"set floorplan_rows     {rows}\n")
        out.write(f"set floorplan_sites    {sites}\n")
    for key in ("cells", "cell_area_um2", "macro_area_um2", "core_area_um2", "utilization",
                "die_width_um", "die_height_um", "die_aspect", "slvt_share"):
        print(f"floorplan: {key:16s} {figures[key]}")


if __name__ == "__main__":
    main()
