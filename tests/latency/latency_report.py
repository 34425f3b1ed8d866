#!/usr/bin/env python3
# ============================================================================
# latency_report.py : latency tables and bound checks of the harness
# ============================================================================

import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import make_units

# ---------------------------------------------------------------- bounds of interface section 9
CU64_BOUND = {8: 2400, 7: 4800, 6: 4800, 5: 4800, 4: 4800}
FIRST_OFFSET = {8: 55, 7: 64, 6: 64, 5: 64, 4: 64}
MASK_OFFSET = 32
NEXT_BEAT_BOUND = {8: 17, 7: 26, 6: 25, 5: 25, 4: 26}

# component of the withheld beat, 0 luma, 1 Cb, 2 Cr
LATE_COMPONENT = {
    make_units.LATE_LUMA: 0,
    make_units.LATE_LAST: 2,
    make_units.LATE_FAR_SIDE: 0,
    make_units.LATE_CB: 1,
    make_units.LATE_ROW: 0,
    make_units.LATE_COLUMN: 0,
}

UNIT_KEYS = ("index", "lanes") + make_units.COLUMNS + (
    "template", "template_beats", "return_beats", "prediction_beats", "first", "last", "search_start",
    "search_done", "template_end", "release", "reference", "next", "next_beat", "parked")

SHOW_LIMIT = 12


# ---------------------------------------------------------------- result files
def parse_unit(fields):
    if len(fields) != 2 * len(UNIT_KEYS) + 1:
        return None
    unit = {}
    for position, key in enumerate(UNIT_KEYS):
        if fields[1 + 2 * position] != key:
            return None
        try:
            unit[key] = int(fields[2 + 2 * position])
        except ValueError:
            return None
    return unit


def read_result(path, lanes, name, idle, rows, problems):
    if not os.path.isfile(path):
        problems.append("missing result file %s" % path)
        return []
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = "LIST units %d lanes %d idle %d" % (len(rows), lanes, idle)
    if not lines or lines[0] != header:
        problems.append("%s: first line is not '%s'" % (path, header))
        return []
    done = False
    units = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if done:
            problems.append("%s line %d: text after the DONE line" % (path, number))
            break
        if fields and fields[0] == "UNIT":
            unit = parse_unit(fields)
            if unit is None:
                problems.append("%s line %d: unparsed UNIT line" % (path, number))
                return []
            index = len(units)
            if unit["index"] != index or unit["lanes"] != lanes:
                problems.append("%s line %d: unit %d at %d lanes, expected unit %d at %d lanes"
                             % (path, number, unit["index"], unit["lanes"], index, lanes))
                return []
            if index >= len(rows) or tuple(unit[key] for key in make_units.COLUMNS) != rows[index]:
                problems.append("%s line %d: unit %d is not row %d of the %s list" % (path, number, index, index, name))
                return []
            unit["file"] = os.path.basename(path)
            units.append(unit)
        elif len(fields) == 5 and fields[0] == "DONE" and fields[1] == "units" and fields[3] == "cycles":
            if fields[2] != str(len(rows)):
                problems.append("%s line %d: DONE counts %s units, the list has %d"
                                % (path, number, fields[2], len(rows)))
            done = True
        else:
            problems.append("%s line %d: unparsed line '%s'" % (path, number, line[:80]))
            return []
    if not done:
        problems.append("%s: no DONE line, the simulation did not finish" % path)
        return []
    if len(units) != len(rows):
        problems.append("%s: %d units reported, the list has %d" % (path, len(units), len(rows)))
        return []
    return units


def read_all(folder, problems):
    lists = {name: build() for name, build in make_units.LISTS.items()}
    units = []
    files = 0
    for lanes, name, idle in make_units.jobs():
        path = os.path.join(folder, "results", make_units.result_name(lanes, name, idle) + ".txt")
        units.extend(read_result(path, lanes, name, idle, lists[name], problems))
        files += 1
    return units, files


# ---------------------------------------------------------------- search and first beat
def search_cycles(unit):
    lanes = unit["lanes"]
    samples = 8 if lanes == 8 else 4
    left = unit["left"]
    extra = unit["range"] + unit["height"] // 2 if (left and lanes == 8) else 0
    return (2 * unit["range"] + 1) * unit["template"] // samples + 20 + 4 * left + extra


def first_beat(unit):
    return unit["template_beats"] + search_cycles(unit) + FIRST_OFFSET[unit["lanes"]]


def mask_bound(unit):
    return unit["width"] * unit["height"] // 16 + MASK_OFFSET


def describe(unit):
    keys = ("width", "height", "mode", "above", "left", "above_right", "below_left", "range", "late")
    return "%s unit %d (%s)" % (unit["file"], unit["index"], " ".join("%s %d" % (key, unit[key]) for key in keys))


def report_first_failure(problems, label, failures, text):
    if failures:
        unit, detail = failures[0]
        problems.append("%s: %d units %s, first %s: %s" % (label, len(failures), text, describe(unit), detail))


def search_table(units, problems):
    print("Search time, first prediction beat and cu64_cycles (interface section 9)")
    print()
    print("lanes  units  S exact  first exact  first on mask  over bound  worst first-bound  cu64 max  cu64 bound")
    for lanes in make_units.LANE_COUNTS:
        label = "LANES %d" % lanes
        rows = [unit for unit in units if unit["lanes"] == lanes and unit["search"] == 1 and unit["range"] > 0]
        if not rows:
            problems.append("%s: no unit with the search enabled" % label)
            continue

        missing = [(unit, "search_start %d search_done %d" % (unit["search_start"], unit["search_done"]))
                   for unit in rows if unit["search_start"] < 0 or unit["search_done"] < 0 or unit["first"] < 0]
        report_first_failure(problems, label, missing, "without a measured search or first beat")
        rows = [unit for unit in rows if unit["search_start"] >= 0 and unit["search_done"] >= 0
                and unit["first"] >= 0]

        search_off = [(unit, "measured %d, S %d" % (unit["search_done"] - unit["search_start"], search_cycles(unit)))
                      for unit in rows if unit["search_done"] - unit["search_start"] != search_cycles(unit)]
        report_first_failure(problems, label, search_off, "whose search time is not S")

        exact = [unit for unit in rows if unit["first"] == first_beat(unit)]
        on_mask = [unit for unit in rows
                   if lanes == 8 and first_beat(unit) < unit["first"] <= mask_bound(unit)]
        bound = {id(unit): max(first_beat(unit), mask_bound(unit)) if lanes == 8 else first_beat(unit)
                 for unit in rows}
        over = [(unit, "first %d, bound %d" % (unit["first"], bound[id(unit)]))
                for unit in rows if unit["first"] > bound[id(unit)]]
        report_first_failure(problems, label, over, "whose first beat is over its bound")
        early = [(unit, "first %d, T/8 + S + %d is %d" % (unit["first"], FIRST_OFFSET[lanes], first_beat(unit)))
                 for unit in rows if unit["first"] < first_beat(unit)]
        report_first_failure(problems, label, early, "whose first beat is earlier than stated")
        worst = max(unit["first"] - bound[id(unit)] for unit in rows) if rows else 0

        large = [unit for unit in units if unit["lanes"] == lanes and unit["width"] == 64 and unit["height"] == 64
                 and unit["late"] == make_units.LATE_NONE]
        if not large:
            problems.append("%s: no 64x64 unit without a withheld beat" % label)
            cu64 = -1
        else:
            unfinished = [(unit, "last %d" % unit["last"]) for unit in large if unit["last"] < 0]
            report_first_failure(problems, label, unfinished, "without a last beat")
            cu64 = max(unit["last"] for unit in large)
            over64 = [(unit, "cu64_cycles %d, bound %d" % (unit["last"], CU64_BOUND[lanes]))
                      for unit in large if unit["last"] > CU64_BOUND[lanes]]
            report_first_failure(problems, label, over64, "over the cu64_cycles bound")

        print("%5d %6d %8d %12d %14d %11d %18d %9d %11d"
              % (lanes, len(rows) + len(missing), len(rows) - len(search_off), len(exact), len(on_mask), len(over),
                 worst, cu64, CU64_BOUND[lanes]))
    print()


# ---------------------------------------------------------------- withheld return beat
def component_of(unit, beat):
    luma = unit["width"] * unit["height"] // 8
    chroma = luma // 4
    return 0 if beat < luma else (1 if beat < luma + chroma else 2)


def late_table(units, problems):
    print("Next prediction beat after the withheld return beat that it waits on (interface section 9)")
    print()
    print("lanes  withheld  waiting  measured  other  bound  worst  distribution")
    for lanes in make_units.LANE_COUNTS:
        label = "LANES %d" % lanes
        rows = [unit for unit in units if unit["lanes"] == lanes and unit["late"] != make_units.LATE_NONE]
        if not rows:
            problems.append("%s: no unit with a withheld beat" % label)
            continue

        unreleased = [(unit, "release %d" % unit["release"]) for unit in rows if unit["release"] < 0]
        report_first_failure(problems, label, unreleased, "whose withheld beat was never taken")
        waiting = [unit for unit in rows if unit["parked"] == 1]
        broken = [(unit, "reference %d next %d" % (unit["reference"], unit["next"]))
                  for unit in waiting if unit["reference"] < 0 or unit["next"] < 0]
        report_first_failure(problems, label, broken, "waiting on the beat without a next beat")
        waiting = [unit for unit in waiting if unit["reference"] >= 0 and unit["next"] >= 0]

        # only a next beat of the withheld beat's own component shows that the output waited on that beat
        measured = [unit for unit in waiting
                    if component_of(unit, unit["next_beat"]) == LATE_COMPONENT[unit["late"]]]
        other = len(waiting) - len(measured)
        values = collections.Counter(unit["next"] - unit["reference"] for unit in measured)
        if not measured:
            problems.append("%s: no unit whose output waited on its withheld beat" % label)
            continue
        over = [(unit, "next beat %d cycles after, bound %d" % (unit["next"] - unit["reference"],
                                                                NEXT_BEAT_BOUND[lanes]))
                for unit in measured if unit["next"] - unit["reference"] > NEXT_BEAT_BOUND[lanes]]
        report_first_failure(problems, label, over, "over the next-beat bound")
        distribution = " ".join("%d:%d" % item for item in sorted(values.items()))
        print("%5d %9d %8d %9d %6d %6d %6d  %s" % (lanes, len(rows), len(waiting) + len(broken), len(measured), other,
                                                  NEXT_BEAT_BOUND[lanes], max(values), distribution))
    print()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: latency_report.py LATENCY_BUILD_FOLDER")
    folder = sys.argv[1]
    problems = []
    units, files = read_all(folder, problems)

    search_table(units, problems)
    late_table(units, problems)

    if problems:
        for line in problems[:SHOW_LIMIT]:
            print("LATENCY FAIL: " + line)
        if len(problems) > SHOW_LIMIT:
            print("LATENCY FAIL: %d more problems" % (len(problems) - SHOW_LIMIT))
        print("LATENCY FAIL: %d problems in %d result files" % (len(problems), files))
        sys.exit(1)
    print("LATENCY PASS: %d result files, %d units, every figure within interface section 9" % (files, len(units)))


if __name__ == "__main__":
    main()
