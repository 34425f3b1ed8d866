#!/usr/bin/env python3
# ============================================================================
# check_views.py : timing models against the netlist with parasitics
# ============================================================================

import argparse
import csv
import os
import re
import sys

# Largest difference between a model and the netlist at a port, in ps.
MODEL_TOLERANCE = 5.0
CORNERS = ("ss", "ff")
MODES = ("func", "shift")
SIGNOFF_CORNERS = {"ss": "SS", "ff": "FF"}


def read_figures(path):
    figures = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            figures[(row["mode"], row["figure"], row["port"])] = row["ps"]
    return figures


def signoff_slack(folder, mode, corner, report):
    """Worst slack in ps of one of sign-off's path reports, or None."""
    path = os.path.join(folder, "timing", mode, SIGNOFF_CORNERS[corner], report)
    if not os.path.exists(path):
        return None
    with open(path) as text:
        for line in text:
            found = re.match(r"^\s*(-?[\d.]+)\s+slack\b", line)
            if found:
                return float(found.group(1)) * 1000.0
    return None


def read_model(path):
    """Buses, area, clock pins and clock tree delays of a Liberty model."""
    text = open(path).read()
    model = {
        "buses": set(re.findall(r'^\s*bus\s*\(\s*"?(\w+)"?\s*\)', text, re.M)),
        "area": float(re.search(r"^\s*area\s*:\s*([\d.]+)", text, re.M).group(1))
        if re.search(r"^\s*area\s*:", text, re.M) else 0.0,
        "clocks": set(re.findall(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?clock\s*:\s*true', text)),
        "tree": {},
    }
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r'lu_table_template\s*\(\s*(\w+)\s*\)\s*\{\s*variable_1\s*:\s*\w+\s*;'
                                               r'\s*index_1\s*\(\s*"([^"]*)"\s*\)\s*;\s*\}', text)}
    for kind, template, values in re.findall(
            r"timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*"
            r'values\s*\(\s*"([^"]*)"', text):
        model["tree"][kind] = list(zip(templates.get(template, []), [float(value) for value in values.split(",")]))
    return model


def netlist_buses(path):
    text = open(path).read()
    return set(re.findall(r"^\s*(?:input|output|inout)\s+\[\d+:\d+\]\s*(\w+)\s*;", text, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", required=True, help="folder of the views_KIND_CORNER_MODE.tsv files")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--signoff", help="sign-off output folder, for its slack beside the netlist's")
    args = parser.parse_args()

    failed = 0

    def result(name, good, text):
        nonlocal failed
        print(f"{'PASS' if good else 'FAIL'}  {name:14s} {text}")
        failed += 0 if good else 1

    figures = {}
    for kind in ("netlist", "model"):
        for corner in CORNERS:
            figures[(kind, corner)] = {}
            for mode in MODES:
                path = os.path.join(args.figures, f"views_{kind}_{corner}_{mode}.tsv")
                if not os.path.exists(path):
                    result("figures", False, f"no {path}")
                    continue
                read = read_figures(path)
                strange = sorted({key[0] for key in read} - {mode})
                if strange:
                    result("figures", False, f"{path} holds mode {strange[0]}")
                figures[(kind, corner)].update(read)
    if failed:
        sys.exit(1)

    # ------------------------------------------------------------ netlist alone
    print(f"{'mode':6s} {'corner':6s} {'setup':>8s} {'hold':>8s} {'sign-off setup':>15s} {'hold':>8s}")
    for mode in MODES:
        for corner in CORNERS:
            netlist = figures[("netlist", corner)]
            needed = ("setup_slack", "hold_slack", "constraint_warnings", "unannotated_loads")
            absent = [name for name in needed if (mode, name, "-") not in netlist]
            if absent:
                result(f"netlist_{mode}_{corner}", False, f"no figure {absent[0]}")
                continue
            setup = float(netlist[(mode, "setup_slack", "-")])
            hold = float(netlist[(mode, "hold_slack", "-")])
            line = f"{mode:6s} {corner:6s} {setup:8.1f} {hold:8.1f}"
            if args.signoff:
                reference = [signoff_slack(args.signoff, mode, corner, name) for name in ("setup.rpt", "hold.rpt")]
                line += "".join(f" {value:{width}.1f}" if value is not None else f" {'-':>{width}s}"
                                for value, width in zip(reference, (15, 8)))
            print(line)
            warnings = int(netlist[(mode, "constraint_warnings", "-")])
            unannotated = int(netlist[(mode, "unannotated_loads", "-")])
            result(f"netlist_{mode}_{corner}", warnings == 0 and unannotated == 0,
                   f"{warnings} constraint warnings, {unannotated} loaded drivers without parasitics")

    # ------------------------------------------------------------ models against the netlist
    print(f"{'figure':13s} {'port':14s} {'corner':6s} {'netlist':>8s} {'model':>8s} {'diff':>6s}")
    over = []
    for corner in CORNERS:
        netlist = figures[("netlist", corner)]
        model = figures[("model", corner)]
        for key, value in netlist.items():
            mode, name, port = key
            if mode != "func" or port == "-":
                continue
            other = model.get(key)
            if value == "NA" or other in (None, "NA"):
                if value != other:
                    over.append(f"{name} {port} {corner}: {value} against {other}")
                print(f"{name:13s} {port:14s} {corner:6s} {value:>8s} {str(other):>8s}")
                continue
            difference = float(other) - float(value)
            print(f"{name:13s} {port:14s} {corner:6s} {float(value):8.1f} {float(other):8.1f} {difference:6.1f}")
            if abs(difference) > MODEL_TOLERANCE:
                over.append(f"{name} {port} {corner}: {difference:+.1f} ps")
    result("models", not over, f"every port within {MODEL_TOLERANCE:g} ps of the netlist" if not over
           else f"{len(over)} figures apart, such as {over[0]}")

    # ------------------------------------------------------------ model contents
    buses = netlist_buses(os.path.join(args.views, f"{args.top}.v"))
    for corner in CORNERS:
        path = os.path.join(args.views, f"{args.top}_{corner}.lib")
        model = read_model(path)
        missing = sorted(buses - model["buses"])
        good = not missing and model["area"] > 0 and model["clocks"] == {"clk"} and set(model["tree"]) == {"min", "max"}
        result(f"model_{corner}", good, f"{len(model['buses'])} buses, area {model['area']:.1f} um2, "
               f"clock pins {', '.join(sorted(model['clocks'])) or 'none'}"
               + (f", no bus {missing[0]}" if missing else ""))
        for transition, early in model["tree"].get("min", []):
            late = dict(model["tree"].get("max", [])).get(transition)
            if transition <= 80.0 and late is not None:
                print(f"insertion {corner} clock transition {transition:5.1f} ps: {early:6.1f} to {late:6.1f} ps")

    if failed:
        print(f"check_views: {failed} checks failed")
        sys.exit(1)
    print("check_views: all checks passed")


if __name__ == "__main__":
    main()
