#!/usr/bin/env python3
# ============================================================================
# make_units.py : unit lists and jobs of the latency harness
# ============================================================================

import os
import sys

SIZES = [(width, height) for width in (8, 16, 32, 64) for height in (8, 16, 32, 64)]
TEMPLATES = [(1, 0), (0, 1), (1, 1)]
SEARCH_MODES = [0, 1, 2, 18, 33, 34, 50, 66]
LATE_MODES = [0, 1, 2, 3, 7, 10, 18, 26, 33, 34, 35, 42, 50, 55, 58, 62, 66]
NARROW_SIZES = [(8, 64), (64, 8), (8, 32)]
NARROW_MODES = [0, 1, 2, 18, 34, 50, 55, 66, 7, 62]
WIDE_SIZES = [(8, 64), (8, 32), (64, 8)]
WIDE_MODES = [55, 56, 57, 58, 60, 62, 66, 2, 3, 4, 5, 6, 7, 8, 10, 13]

LANE_COUNTS = range(4, 9)
IDLE_PLAIN = 300
IDLE_LATE = range(300, 304)
IDLE_EARLY = range(30, 139, 3)

# withheld beat kinds, as latency_tb.sv numbers them
LATE_NONE = 0
LATE_LUMA = 1
LATE_LAST = 2
LATE_FAR_SIDE = 3
LATE_CB = 4
LATE_ROW = 5
LATE_COLUMN = 6
LATE_GROUP_KINDS = (LATE_LUMA, LATE_LAST, LATE_CB)

COLUMNS = ("width", "height", "mode", "above", "left", "above_right", "below_left", "range", "search", "late")


def runs(width, height, full):
    return (width // 4, height // 4) if full else (0, 0)


# ---------------------------------------------------------------- lists
def search_units():
    rows = []
    for width, height in SIZES:
        for above, left in TEMPLATES:
            for full in (0, 1):
                above_right, below_left = runs(width, height, full)
                for mode in SEARCH_MODES:
                    for search_range in range(1, 9):
                        rows.append((width, height, mode, above, left, above_right, below_left, search_range, 1,
                                     LATE_NONE))
    return rows


def plain_units():
    rows = []
    for width, height in SIZES:
        for above, left in TEMPLATES:
            for full in (0, 1):
                above_right, below_left = runs(width, height, full)
                for mode in SEARCH_MODES:
                    rows.append((width, height, mode, above, left, above_right, below_left, 8, 0, LATE_NONE))
    return rows


def mode_units():
    rows = []
    for width, height in SIZES:
        for above, left in TEMPLATES:
            for mode in range(67):
                above_right = width // 4 if mode % 2 else 0
                below_left = height // 4 if mode % 3 else 0
                for search_range, search in ((1, 1), (2, 1), (8, 0)):
                    rows.append((width, height, mode, above, left, above_right, below_left, search_range, search,
                                 LATE_NONE))
    return rows


def late_units():
    rows = []
    for width, height in SIZES:
        for mode in LATE_MODES:
            for above, left in TEMPLATES:
                for full in (0, 1):
                    above_right, below_left = runs(width, height, full)
                    for kind in LATE_GROUP_KINDS:
                        rows.append((width, height, mode, above, left, above_right, below_left, 8, 0, kind))
            if mode == 0:
                for above_right, below_left in ((width // 4, height // 4), (1, 1), (width // 4, 0), (0, height // 4)):
                    rows.append((width, height, mode, 1, 1, above_right, below_left, 8, 0, LATE_FAR_SIDE))
            rows.append((width, height, mode, 1, 0, 0, 0, 8, 0, LATE_ROW))
            rows.append((width, height, mode, 0, 1, 0, 0, 8, 0, LATE_COLUMN))
    return rows


# early releases while the blend waits
def late_narrow_units():
    rows = []
    for width, height in NARROW_SIZES:
        for mode in NARROW_MODES:
            for above, left in TEMPLATES:
                for full in (0, 1):
                    above_right, below_left = runs(width, height, full)
                    for kind in LATE_GROUP_KINDS:
                        rows.append((width, height, mode, above, left, above_right, below_left, 8, 0, kind))
                if mode == 0:
                    rows.append((width, height, 0, 1, 1, width // 4, height // 4, 8, 0, LATE_FAR_SIDE))
            rows.append((width, height, mode, 1, 0, 0, 0, 8, 0, LATE_ROW))
            rows.append((width, height, mode, 0, 1, 0, 0, 8, 0, LATE_COLUMN))
    return rows


def late_wide_units():
    rows = []
    for width, height in WIDE_SIZES:
        for mode in WIDE_MODES:
            for above, left in TEMPLATES:
                for full in (0, 1):
                    above_right, below_left = runs(width, height, full)
                    for kind in LATE_GROUP_KINDS:
                        rows.append((width, height, mode, above, left, above_right, below_left, 8, 0, kind))
    return rows


LISTS = {
    "search": search_units,
    "plain": plain_units,
    "modes": mode_units,
    "late": late_units,
    "late_narrow": late_narrow_units,
    "late_wide": late_wide_units,
}


# ---------------------------------------------------------------- jobs
def jobs():
    for lanes in LANE_COUNTS:
        for name in ("search", "plain", "modes"):
            yield lanes, name, IDLE_PLAIN
        for idle in IDLE_LATE:
            yield lanes, "late", idle
        for idle in IDLE_EARLY:
            yield lanes, "late_narrow", idle
            yield lanes, "late_wide", idle


def result_name(lanes, name, idle):
    return "%s_lanes%d_idle%d" % (name, lanes, idle)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_units.py BUILD_FOLDER")
    folder = sys.argv[1]
    os.makedirs(os.path.join(folder, "units"), exist_ok=True)

    for name, build in LISTS.items():
        rows = build()
        with open(os.path.join(folder, "units", name + ".txt"), "w") as handle:
            for row in rows:
                handle.write(" ".join(str(value) for value in row) + "\n")
        print("%-12s %6d units" % (name, len(rows)))

    count = 0
    with open(os.path.join(folder, "jobs.txt"), "w") as handle:
        for lanes, name, idle in jobs():
            handle.write("%d %s %d %s\n" % (lanes, name, idle, result_name(lanes, name, idle)))
            count += 1
    print("%-12s %6d simulations" % ("jobs", count))


if __name__ == "__main__":
    main()
