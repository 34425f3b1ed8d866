#!/usr/bin/env python3
# ============================================================================
# spares.py : spare cell groups on a grid over the core
# ============================================================================

import argparse
import bisect
import math
import sys

import settings

DBU = 1000.0


def fail(message):
    sys.exit(f"spares: {message}")


def read_survey(path):
    rows, insts, placed, blockages, masters = [], [], [], [], {}
    core = None
    with open(path) as text:
        for line in text:
            words = line.rstrip("\n").split("\t")
            kind, values = words[0], words[1:]
            if kind == "core":
                core = [int(v) for v in values]
            elif kind == "row":
                rows.append([int(v) for v in values[:4]] + [values[4], int(values[5])])
            elif kind == "inst":
                if values[5] == "PLACED":
                    placed.append([int(v) for v in values[:4]])
                else:
                    insts.append([int(v) for v in values[:4]] + [values[4]])
            elif kind == "blockage":
                if values[4] == "0":
                    blockages.append([int(v) for v in values[:4]])
            elif kind == "master":
                masters[values[0]] = (int(values[1]), int(values[2]))
            else:
                fail(f"unread survey line: {line.strip()}")
    if core is None or not rows:
        fail(f"{path} has no core or no rows")
    return core, rows, insts, placed, blockages, masters


# ---------------------------------------------------------------- free sites
class Rows:
    """Free site runs of every row, kept up to date as groups are placed."""

    def __init__(self, rows, obstacles):
        self.rows = sorted(rows, key=lambda row: (row[1], row[0]))
        self.blocked = [[] for _ in self.rows]
        by_y = {}
        for index, row in enumerate(self.rows):
            by_y.setdefault(row[1], []).append(index)
        self.heights = sorted(by_y)
        self.by_y = by_y
        height = self.rows[0][3] - self.rows[0][1]
        for box in obstacles:
            first = bisect.bisect_left(self.heights, box[1] - height + 1)
            for y in self.heights[first:]:
                if y >= box[3]:
                    break
                for index in by_y[y]:
                    row = self.rows[index]
                    if box[0] < row[2] and box[2] > row[0]:
                        self.blocked[index].append((box[0], box[2]))
        for spans in self.blocked:
            spans.sort()

    def free(self, index):
        row = self.rows[index]
        start = row[0]
        for low, high in self.blocked[index]:
            if low > start:
                yield start, min(low, row[2])
            start = max(start, high)
            if start >= row[2]:
                return
        if start < row[2]:
            yield start, row[2]

    def place(self, x_target, y_target, width, reach, load):
        """Site-aligned spot of a run of width within reach of the target
        that covers the least placed logic, the nearest of those, or None."""
        best = None
        for y in self.heights:
            if abs(y - y_target) > reach:
                continue
            for index in self.by_y[y]:
                row = self.rows[index]
                site = row[5]
                for low, high in self.free(index):
                    first = max(low, int(x_target - reach - width / 2))
                    first = row[0] + -(-(first - row[0]) // site) * site
                    last = min(high - width, int(x_target + reach))
                    for x in range(first, last + 1, 2 * site):
                        distance = math.hypot(x + width / 2 - x_target, y - y_target)
                        if distance > reach:
                            continue
                        cost = (load.covered(y, x, x + width), distance)
                        if best is None or cost < best[0]:
                            best = (cost, x, y, index)
        if best is None:
            return None
        _, x, y, index = best
        bisect.insort(self.blocked[index], (x, x + width))
        return x, y, self.rows[index][4]


class Load:
    """Sites of every row covered by globally placed logic, as prefix sums."""

    def __init__(self, cells, heights, origin, site):
        self.origin = origin
        self.site = site
        self.heights = heights
        covered = {}
        for box in cells:
            middle = (box[1] + box[3]) / 2
            slot = bisect.bisect_right(heights, middle) - 1
            if slot < 0:
                continue
            counts = covered.setdefault(heights[slot], {})
            for index in range((box[0] - origin) // site, -(-(box[2] - origin) // site)):
                counts[index] = counts.get(index, 0) + 1
        self.prefix = {}
        for y, counts in covered.items():
            size = max(counts) + 2
            running = [0] * (size + 1)
            for index in range(size):
                running[index + 1] = running[index] + counts.get(index, 0)
            self.prefix[y] = running

    def covered(self, y, left, right):
        running = self.prefix.get(y)
        if running is None:
            return 0
        first = min(max((left - self.origin) // self.site, 0), len(running) - 1)
        last = min(max((right - self.origin) // self.site, 0), len(running) - 1)
        return running[last] - running[first]


def box_distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--survey", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--tcl", required=True, help="insertion commands for flow/spares.tcl")
    parser.add_argument("--table", required=True, help="name, cell, x and y (um) of every spare")
    args = parser.parse_args()

    flow = settings.read(args.settings)
    prefix = flow["spare_prefix"]
    mix = settings.words(flow["spare_gates"])
    cells = [(mix[index] + flow["spare_gate_suffix"], int(mix[index + 1])) for index in range(0, len(mix), 2)]
    cells.append((flow["spare_flop"], 1))
    tie = flow["spare_tie_cell"]
    pitch = float(flow["spare_pitch"]) * DBU
    reach = float(flow["spare_reach"]) * DBU
    search = float(flow["spare_search"]) * DBU

    core, rows, insts, placed, blockages, masters = read_survey(args.survey)
    for master, _ in cells + [(tie, 1)]:
        if master not in masters:
            fail(f"the survey has no size for {master}")
    width = masters[tie][0] + sum(masters[master][0] * count for master, count in cells)
    height = masters[tie][1]

    free = Rows(rows, [inst[:4] for inst in insts] + blockages)
    load = Load(placed, free.heights, core[0], rows[0][5])

    # ------------------------------------------------------------ grid
    # Groups go to the nearest free run of sites around each grid point, and
    # a point with none within the search distance (inside a macro) is left.
    columns = max(1, math.ceil((core[2] - core[0]) / pitch))
    lines = max(1, math.ceil((core[3] - core[1]) / pitch))
    step_x = (core[2] - core[0]) / columns
    step_y = (core[3] - core[1]) / lines
    groups = []
    for line in range(lines):
        for column in range(columns):
            x = core[0] + (column + 0.5) * step_x
            y = core[1] + (line + 0.5) * step_y
            spot = free.place(int(x), int(y), width, search, load)
            if spot:
                groups.append(spot)
    on_grid = len(groups)

    # ------------------------------------------------------------ coverage
    # The sites of every row are sampled every micron. Where a sample lies
    # farther than the reach from every group, a group goes next to it.
    samples = []
    for row in free.rows:
        for x in range(row[0], row[2], int(DBU)):
            samples.append((x, (row[1] + row[3]) / 2))
    buckets = {}
    for index, point in enumerate(samples):
        buckets.setdefault((int(point[0] // reach), int(point[1] // reach)), []).append(index)

    def group_box(spot):
        return (spot[0], spot[1], spot[0] + width, spot[1] + height)

    nearest = [math.inf] * len(samples)

    def cover(box):
        for bx in range(int((box[0] - reach) // reach), int((box[2] + reach) // reach) + 1):
            for by in range(int((box[1] - reach) // reach), int((box[3] + reach) // reach) + 1):
                for index in buckets.get((bx, by), []):
                    nearest[index] = min(nearest[index], box_distance(samples[index], box))

    for spot in groups:
        cover(group_box(spot))
    unplaceable = set()
    added = 0
    while True:
        far = [(nearest[index], index) for index in range(len(samples))
               if nearest[index] > reach and index not in unplaceable]
        if not far:
            break
        _, index = max(far)
        point = samples[index]
        spot = free.place(int(point[0]), int(point[1]), width, search, load)
        if spot is None:
            unplaceable.add(index)
            continue
        groups.append(spot)
        cover(group_box(spot))
        added += 1
        if added > 500:
            fail("coverage did not converge after 500 added groups")
    if unplaceable:
        point = samples[min(unplaceable)]
        fail(f"{len(unplaceable)} sampled sites lie beyond {reach / DBU:.0f} um of any group, "
             f"such as ({point[0] / DBU:.1f}, {point[1] / DBU:.1f}) um")
    farthest = max(nearest)

    # ------------------------------------------------------------ names and cells
    groups.sort(key=lambda spot: (spot[1], spot[0]))
    table = []
    with open(args.tcl, "w") as tcl:
        for number, (x, y, orient) in enumerate(groups):
            group = f"{prefix}g{number:03d}"
            tcl.write(f"spare_group {group} {x} {y} {orient}\n")
            table.append((f"{group}_tie", tie, x, y, group))
            x += masters[tie][0]
            for master, count in cells:
                short = master.split("_")[0].lower()
                for index in range(count):
                    name = f"{group}_{short}_{index}"
                    tcl.write(f"spare_cell {name} {master} {x} {y} {orient}\n")
                    table.append((name, master, x, y, group))
                    x += masters[master][0]
    with open(args.table, "w") as out:
        out.write("name\tcell\tx\ty\tgroup\n")
        for name, master, x, y, group in table:
            out.write(f"{name}\t{master}\t{x / DBU:.3f}\t{y / DBU:.3f}\t{group}\n")

    spares = len(groups) * sum(count for _, count in cells)
    area = len(groups) * width * height / DBU / DBU
    print(f"spares: {len(groups)} groups ({on_grid} on the {columns} x {lines} grid, {added} for coverage), "
          f"{spares} spare cells and {len(groups)} tie cells, {area:.1f} um2")
    overlap = sum(load.covered(y, x, x + width) for x, y, _ in groups) * rows[0][5] / DBU
    print(f"spares: groups stand on {overlap:.1f} um of globally placed cells, which legalization moves")
    print(f"spares: farthest row site {farthest / DBU:.1f} um from a group, reach {reach / DBU:.0f} um")


if __name__ == "__main__":
    main()
