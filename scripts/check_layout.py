#!/usr/bin/env python3
# ============================================================================
# check_layout.py : final layout against the floorplan, scan and Vt targets
# ============================================================================

import argparse
import os
import re
import subprocess
import sys

# The specification's limit on SLVT cells, as a share of all logic cells.
SLVT_SHARE = 0.28


def lef_classes(paths):
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(w for w in words[1:] if w != ";")
                elif words[0] == "END" and words[1:] == [macro]:
                    macro = None
    return classes


def component_masters(path):
    """Master of every component of a DEF."""
    masters = []
    inside = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if found:
                masters.append(found.group(2))
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the flow")
    parser.add_argument("--slices", required=True, help="slice sites to hold the lane registers to")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--spares", required=True, help="spare cell table of the spare cell stage")
    args = parser.parse_args()

    # ------------------------------------------------------------ floorplan and scan
    # The floorplan checks hold for the routed layout too: keep-out free of
    # cells and of M1 to M5, no signal wire above M7, the chains, and every
    # lane register within 1 um of its scripted site.
    here = os.path.dirname(os.path.abspath(__file__))
    command = [sys.executable, os.path.join(here, "check_floorplan.py"), "--def", args.def_file,
               "--settings", args.settings, "--floorplan", args.floorplan, "--slices", args.slices, "--spares", args.spares]
    for lef in args.lef:
        command += ["--lef", lef]
    floorplan = subprocess.run(command)
    failed = 0 if floorplan.returncode == 0 else 1

    # ------------------------------------------------------------ threshold flavors
    classes = lef_classes(args.lef)
    masters = component_masters(args.def_file)
    unknown = sorted({m for m in masters if m not in classes})
    logic = [m for m in masters if classes.get(m) == "CORE"]
    slvt = sum(1 for m in logic if m.endswith("_SL"))
    share = slvt / len(logic) if logic else 1.0
    good = bool(logic) and not unknown and share <= SLVT_SHARE
    print(f"{'PASS' if good else 'FAIL'}  slvt         {slvt} of {len(logic)} logic cells SLVT ({100 * share:.1f}%), "
          f"limit {100 * SLVT_SHARE:.0f}%" + (f"; no LEF class for {unknown[0]}" if unknown else ""))
    failed += 0 if good else 1

    if failed:
        print(f"check_layout: {failed} groups of checks failed")
        sys.exit(1)
    print("check_layout: all checks passed")


if __name__ == "__main__":
    main()
