#!/usr/bin/env python3
# ============================================================================
# slice_table.py : slice columns and port registers from slices.tsv
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import document  # noqa: E402

LANE_REGISTER = re.compile(r"^(u_[a-z]+)\..*g_lane\[(\d+)\]\.u_lane\.(\w+_q)")
PORT_REGISTER = re.compile(r"^(u_\w+_skid|u_output\.u_skid)\.(?:main|skid)_data_q\[(\d+)\]")
PORTS = {"u_desc_skid": "desc_data", "u_refw_skid": "refw_data", "u_recon_skid": "recon_data",
         "u_output.u_skid": "pred_data"}


def spans(values):
    return f"{min(values):.2f} to {max(values):.2f}"


def lane_list(lanes):
    """Lanes as runs, such as 0, 1, 5 to 7."""
    runs = []
    for lane in sorted(lanes):
        if runs and lane == runs[-1][1] + 1:
            runs[-1][1] = lane
        else:
            runs.append([lane, lane])
    return ", ".join(str(a) if a == b else (f"{a}, {b}" if b == a + 1 else f"{a} to {b}") for a, b in runs)


def column_count(sites):
    """Columns of one stage: a column holds one bit a row, so the row with
    the most bits tells. Bits that found their site a little east or west
    of the column still count with it."""
    return max(Counter(round(y, 3) for _, y in sites).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slices", required=True, help="slices.tsv of the flow")
    parser.add_argument("--document", help="document whose 'slice columns' block takes the tables")
    args = parser.parse_args()

    columns = defaultdict(list)
    ports = defaultdict(list)
    with open(args.slices) as text:
        if next(text).split() != ["instance", "x_um", "y_um", "orient"]:
            raise SystemExit(f"slice_table: {args.slices} has no instance, x_um, y_um, orient header")
        for line in text:
            name, x, y, _ = line.rstrip("\n").split("\t")
            name = name.replace("\\", "")
            lane = LANE_REGISTER.match(name)
            port = PORT_REGISTER.match(name)
            if lane:
                columns[(lane.group(1), lane.group(3), int(lane.group(2)))].append((float(x), float(y)))
            elif port:
                ports[port.group(1)].append((float(x), float(y)))
            else:
                raise SystemExit(f"slice_table: {name} is neither a lane nor a port register")
    if not columns:
        raise SystemExit(f"slice_table: no lane registers in {args.slices}")

    # ------------------------------------------------------------ bands
    lanes = sorted({key[2] for key in columns})
    bottom = {lane: min(y for key, sites in columns.items() if key[2] == lane for _, y in sites) for lane in lanes}
    top = {lane: max(y for key, sites in columns.items() if key[2] == lane for _, y in sites) for lane in lanes}
    stages = sorted({key[:2] for key in columns})
    band_rows = [[str(lane), f"{bottom[lane]:.2f}", f"{top[lane]:.2f}",
                  str(sum(column_count(columns[(unit, stage, lane)])
                          for unit, stage in stages if (unit, stage, lane) in columns)),
                  document.number(sum(len(columns[(unit, stage, lane)])
                                      for unit, stage in stages if (unit, stage, lane) in columns))]
                 for lane in lanes]
    bands = document.table("Lane bands", ["Lane", "Lowest row (um)", "Highest row (um)", "Columns", "Registers"],
                           band_rows, right=("Lowest row (um)", "Highest row (um)", "Columns", "Registers"))

    # ------------------------------------------------------------ columns
    # Lanes whose columns of a stage stand alike share a row of the table.
    rows = []
    for unit, stage in stages:
        groups = defaultdict(list)
        for lane in lanes:
            sites = columns.get((unit, stage, lane))
            if not sites:
                continue
            xs = [x for x, _ in sites]
            offsets = [round(y - bottom[lane], 3) for _, y in sites]
            shape = (min(xs), max(xs), column_count(sites), len(sites), min(offsets), max(offsets))
            groups[shape].append(lane)
        for shape, members in groups.items():
            rows.append((unit, stage, members, shape))
    unit_order = {"u_blend": 0, "u_intra": 1, "u_interp": 2}
    rows.sort(key=lambda row: (min(row[2]), unit_order.get(row[0], 3), -row[3][1]))
    column_rows = [[unit, stage, lane_list(members), str(shape[3]), str(shape[2]),
                    f"{shape[0]:.2f}" if shape[0] == shape[1] else f"{shape[0]:.2f} to {shape[1]:.2f}",
                    f"{shape[4]:.2f} to {shape[5]:.2f}"]
                   for unit, stage, members, shape in rows]
    table = document.table("Slice columns", ["Unit", "Stage", "Lanes", "Bits", "Columns", "x (um)",
                                             "y above lowest row (um)"],
                           column_rows, right=("Bits", "Columns"))

    # ------------------------------------------------------------ port registers
    port_rows = [[PORTS[unit], document.number(len(sites)), spans([x for x, _ in sites]),
                  spans([y for _, y in sites])]
                 for unit, sites in sorted(ports.items(), key=lambda item: list(PORTS).index(item[0]))]
    port_table = document.table("Port registers", ["Port", "Registers", "x (um)", "y (um)"], port_rows,
                                right=("Registers",))

    text = "\n\n".join([bands, table, port_table])
    print(text)
    total = sum(len(sites) for sites in columns.values())
    print(f"slice_table: {total} lane registers in {len(lanes)} lanes, "
          f"{sum(len(sites) for sites in ports.values())} port registers", file=sys.stderr)
    if args.document:
        document.replace(args.document, "slice columns", text)


if __name__ == "__main__":
    main()
