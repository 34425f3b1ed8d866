#!/usr/bin/env python3
# ============================================================================
# check_names.py : instance and net names of netlist, SPEF and GDS
# ============================================================================

import argparse
import collections
import hashlib
import re
import sys

import klayout.db as db

# Cells with no function that the hand-off netlist leaves out.
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|ENDCAP)")
SUPPLIES = {"VDD", "VSS"}


def plain(name):
    """A name without the escapes of Verilog, SPEF and DEF."""
    return name.replace("\\", "").strip()


def read_netlist(path, top):
    """Instances with their cells, and every net with the count of its pin connections."""
    text = open(path).read()
    body = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"check_names: no module {top} in {path}")
    body = body.group(1)
    nets = collections.Counter()
    ports = set()
    for high, low, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        bits = [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)] \
            if high else [name]
        ports.update(bits)
        for bit in bits:
            nets[bit] += 1
    for name in re.findall(r"^\s*wire\s+(\\\S+|\w+)\s*;", body, re.M):
        nets[plain(name)] += 0
    instances = {}
    for cell, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "inout", "wire", "assign"):
            continue
        instances[plain(name)] = cell
        for net in re.findall(r"\.\w+\(\s*(\\\S+\s|[^\s()]+)\s*\)", connections):
            nets[plain(net)] += 1
    return instances, nets, ports


def read_spef(path):
    """Nets, instances and ports named in a SPEF file, and its hash."""
    names = {}
    nets = set()
    instances = set()
    ports = set()
    digest = hashlib.sha256()
    delimiter = ":"

    def resolve(reference):
        return plain(names.get(reference, reference))

    with open(path, "rb") as raw:
        for binary in raw:
            digest.update(binary)
            line = binary.decode()
            if line.startswith("*DELIMITER"):
                delimiter = line.split()[1]
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                key, value = line.split(None, 1)
                names[key] = value.strip()
            elif line.startswith("*D_NET"):
                nets.add(resolve(line.split()[1]))
            elif line.startswith("*I "):
                reference = line.split()[1]
                instance = reference.rsplit(delimiter, 1)[0]
                instances.add(resolve(instance))
            elif line.startswith("*P "):
                ports.add(resolve(line.split()[1]))
    return nets, instances, ports, digest.hexdigest()


def read_gds(path, top):
    """Named instances with their cells, net names on shapes, and the cells that hold no shapes."""
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        sys.exit(f"check_names: no cell {top} in {path}")
    instances = {}
    for instance in cell.each_inst():
        if not instance.prop_id:
            continue
        for key, value in layout.properties(instance.prop_id):
            if key == 1:
                instances[plain(str(value))] = instance.cell.name
    nets = set()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each():
            if shape.prop_id:
                for key, value in layout.properties(shape.prop_id):
                    if key == 1:
                        nets.add(plain(str(value)))
    empty = {}
    for index in cell.each_child_cell():
        child = layout.cell(index)
        if child.is_empty():
            empty[child.name] = 0
    for instance in cell.each_inst():
        if instance.cell.name in empty:
            empty[instance.cell.name] += instance.size()
    return instances, nets, empty


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", action="append", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    failed = 0

    def result(name, good, text):
        nonlocal failed
        print(f"{'PASS' if good else 'FAIL'}  {name:14s} {text}")
        failed += 0 if good else 1

    def sample(names):
        return f", such as {sorted(names)[0]}" if names else ""

    instances, nets, ports = read_netlist(args.netlist, args.top)
    wired = {net for net, count in nets.items() if count >= 2}
    print(f"netlist  {len(instances)} instances, {len(nets)} nets, {len(wired)} with two or more connections")

    # ------------------------------------------------------------ parasitics
    digests = set()
    for path in args.spef:
        spef_nets, spef_instances, spef_ports, digest = read_spef(path)
        digests.add(digest)
        print(f"spef     {path}: {len(spef_nets)} nets, {len(spef_instances)} instances, sha256 {digest[:16]}")
        unknown_nets = spef_nets - set(nets)
        unknown_instances = spef_instances - set(instances)
        unknown_ports = spef_ports - ports
        missing = wired - spef_nets
        result("spef_names", not unknown_nets and not unknown_instances and not unknown_ports,
               f"{len(unknown_nets)} nets, {len(unknown_instances)} instances and {len(unknown_ports)} ports "
               f"not in the netlist{sample(unknown_nets | unknown_instances | unknown_ports)}")
        result("spef_nets", not missing, f"{len(missing)} of the netlist's {len(wired)} connected nets "
               f"without parasitics{sample(missing)}")
    print(f"spef     {len(digests)} distinct extraction{'s' if len(digests) != 1 else ''} in {len(args.spef)} files")

    # ------------------------------------------------------------ layout
    gds_instances, gds_nets, empty = read_gds(args.gds, args.top)
    physical = collections.Counter(cell for name, cell in gds_instances.items()
                                   if name not in instances and PHYSICAL.match(cell))
    print(f"gds      {len(gds_instances)} named instances, {len(gds_nets)} nets on shapes; physical only: "
          + ", ".join(f"{cell} {count}" for cell, count in sorted(physical.items())))
    absent = set(instances) - set(gds_instances)
    other = {name for name, cell in gds_instances.items() if name not in instances and not PHYSICAL.match(cell)}
    changed = {name for name, cell in instances.items() if name in gds_instances and gds_instances[name] != cell}
    result("gds_instances", not absent and not other and not changed,
           f"{len(absent)} netlist instances missing, {len(other)} extra with a function, "
           f"{len(changed)} of another cell{sample(absent | other | changed)}")
    unknown = gds_nets - set(nets) - SUPPLIES
    unwired = wired - gds_nets
    result("gds_nets", not unknown and not unwired,
           f"{len(unknown)} nets on shapes not in the netlist, {len(unwired)} connected nets "
           f"without shapes{sample(unknown | unwired)}")
    for name, count in sorted(empty.items()):
        print(f"gds      {name}: {count} instances of a cell without shapes")

    if failed:
        print(f"check_names: {failed} checks failed")
        sys.exit(1)
    print("check_names: all checks passed")


if __name__ == "__main__":
    main()
