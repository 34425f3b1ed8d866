#!/usr/bin/env python3
# ============================================================================
# unit_size.py : cells and registers of each unit, planned and synthesized
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import document  # noqa: E402

sys.setrecursionlimit(100000)

# Units in the order of the specification, each with its instances and the
# plan's first estimate of its cells at 8 lanes. The plan put the input skid
# buffers with their receivers, the output buffer with the neighbor lines and
# the reset register behind its wrapper, and gave the inter-prediction buffer
# no logic of its own.
UNITS = [
    ("Descriptor intake", ["u_intake", "u_desc_skid"], 1500),
    ("Unit control", ["u_control"], 3000),
    ("Reference windows", ["u_refwin", "u_refw_skid"], 7000),
    ("Template SAD engine", ["u_sad"], 12000),
    ("Interpolation lanes", ["u_interp"], 28000),
    ("Inter-prediction buffer", ["u_interbuf"], "macros"),
    ("Intra lanes", ["u_intra"], 18000),
    ("Weight generation", ["u_weight"], 2500),
    ("Blend lanes", ["u_blend"], 3200),
    ("Neighbor lines, output", ["u_neighbor", "u_recon_skid", "u_output"], 2800),
    ("Reset tree", ["u_reset"], "none"),
]
SHARED = "shared"
PORTS = "ports"
REGISTER = re.compile(r"^(S?DFF|SDF)\w*_ASAP7")


def lef_directions(paths):
    """Pin directions of every LEF macro, bus bits under the bus name."""
    directions = defaultdict(dict)
    blocks = set()
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "CLASS" and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[0] == "PIN":
                    pin = re.sub(r"\[\d+\]$", "", words[1])
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return directions, blocks


def bare(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_netlist(path, directions):
    """Instances with master and name, and the nets that each drives and reads."""
    with open(path) as source:
        text = source.read()
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise SystemExit(f"unit_size: {path} holds {len(modules)} modules, a flat netlist has one")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
    instances = []
    for match in instance.finditer(text):
        master, name = match.group(1), bare(match.group(2))
        if master in ("module", "input", "output", "wire"):
            continue
        if master not in directions:
            raise SystemExit(f"unit_size: no LEF for {master} of {name}")
        outputs, inputs = [], []
        for pin, nets in connection.findall(match.group(3)):
            nets = [bare(net) for net in nets.strip("{} ").split(",") if net.strip()]
            direction = directions[master].get(pin)
            if direction is None:
                raise SystemExit(f"unit_size: {master} has no pin {pin}")
            (outputs if direction == "OUTPUT" else inputs).extend(nets)
        instances.append((name, master, outputs, inputs))
    return instances


def owner(name):
    found = re.match(r"^(u_[a-z]+(?:_skid)?)\.", name)
    return found.group(1) if found else None


def scope(name):
    """The unit and the first generate or instance scope under it."""
    found = re.match(r"^(u_[a-z]+(?:_skid)?)\.((?:g|u)_[a-z_]+)", name)
    if found:
        return f"{found.group(1)}.{found.group(2)}"
    return owner(name)


def register_group(name):
    """A register's name with its indexes and synthesis suffix taken off."""
    return re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*$", "", name))


def attribute(instances, owner=owner):
    """Unit of every instance. A named instance belongs to its unit. A logic
    cell that synthesis named anew belongs to the one unit whose registers,
    clock gates or macros its outputs reach, or else to the one unit that
    its inputs come from. Cells that touch no unit at all serve the ports."""
    readers = defaultdict(list)
    drivers = {}
    for index, (_, _, outputs, inputs) in enumerate(instances):
        for net in inputs:
            readers[net].append(index)
        for net in outputs:
            drivers[net] = index
    named = [owner(name) for name, _, _, _ in instances]
    ahead = {}
    behind = {}

    def reached(index):
        if named[index]:
            return {named[index]}
        if index not in ahead:
            ahead[index] = set()
            found = set()
            for net in instances[index][2]:
                for reader in readers.get(net, []):
                    found |= reached(reader)
            ahead[index] = found
        return ahead[index]

    def sources(index):
        if named[index]:
            return {named[index]}
        if index not in behind:
            behind[index] = set()
            found = set()
            for net in instances[index][3]:
                if net in drivers:
                    found |= sources(drivers[net])
            behind[index] = found
        return behind[index]

    units = []
    for index in range(len(instances)):
        if named[index]:
            units.append(named[index])
            continue
        forward = reached(index)
        if len(forward) == 1:
            units.append(next(iter(forward)))
            continue
        backward = sources(index)
        if len(backward) == 1:
            units.append(next(iter(backward)))
        else:
            units.append(PORTS if not forward and not backward else SHARED)
    return units


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--document", help="document whose 'unit size' block takes the table")
    parser.add_argument("--detail", metavar="UNIT", help="cells by scope and the largest register groups of one unit")
    args = parser.parse_args()

    directions, blocks = lef_directions(args.lef)
    instances = read_netlist(args.netlist, directions)
    units = attribute(instances)

    cells = Counter()
    registers = Counter()
    for (name, master, _, _), unit in zip(instances, units):
        if master in blocks:
            continue
        cells[unit] += 1
        if REGISTER.match(master):
            registers[unit] += 1
    macros = sum(1 for _, master, _, _ in instances if master in blocks)

    known = {prefix for _, prefixes, _ in UNITS for prefix in prefixes} | {SHARED, PORTS}
    stray = sorted(set(cells) - known)
    if stray:
        raise SystemExit(f"unit_size: instances of {', '.join(stray)} belong to no listed unit")

    rows = []
    for title, prefixes, planned in UNITS:
        rows.append([title, ", ".join(prefixes), document.number(planned) if isinstance(planned, int) else planned,
                     document.number(sum(cells[p] for p in prefixes)),
                     document.number(sum(registers[p] for p in prefixes))])
    for label, where in (("Port ties", PORTS), ("Logic of several units", SHARED)):
        if cells[where]:
            rows.append([label, "", "", document.number(cells[where]), document.number(registers[where])])
    total_cells = sum(cells.values())
    total_registers = sum(registers.values())
    rows.append(["Total", "", document.number(sum(planned for _, _, planned in UNITS if isinstance(planned, int))),
                 document.number(total_cells), document.number(total_registers)])
    text = document.table("Cells and registers by unit, planned and synthesized",
                          ["Unit", "Instances", "Planned", "Cells", "Registers"], rows,
                          right=("Planned", "Cells", "Registers"))
    if args.detail:
        detail(instances, blocks, units, args.detail)
        return
    print(text)
    print(f"unit_size: {total_cells} cells and {total_registers} registers, "
          f"{macros} macros left out, {cells[PORTS]} port ties, {cells[SHARED]} cells of several units",
          file=sys.stderr)
    if args.document:
        document.replace(args.document, "unit size", text)


def detail(instances, blocks, units, unit):
    """Cells of one unit by scope under it. A cell that reaches several
    scopes of the unit is counted apart."""
    scopes = attribute(instances, owner=scope)
    cells = Counter()
    registers = Counter()
    groups = Counter()
    for (name, master, _, _), where, home in zip(instances, scopes, units):
        if master in blocks or home != unit:
            continue
        if where == SHARED or where.split(".")[0] != unit:
            where = f"{unit} (several scopes)"
        cells[where] += 1
        if REGISTER.match(master):
            registers[where] += 1
            groups[register_group(name)] += 1
    print(f"{unit}: cells and registers by scope, {sum(cells.values()):,d} cells in all")
    for where, count in cells.most_common():
        print(f"  {where:40s} {count:8,d} {registers[where]:8,d}")
    print(f"{unit}: largest register groups")
    for group, count in groups.most_common(20):
        print(f"  {group:52s} {count:6,d}")

if __name__ == "__main__":
    main()
