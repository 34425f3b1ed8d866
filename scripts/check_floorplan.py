#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against the floorplan and scan targets
# ============================================================================

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import settings  # noqa: E402

# Ports by interface: edge, allowed layers. The first match counts.
SIDES = [
    ("desc_", "west", {"M6"}),
    ("refw_", "north", {"M5", "M7"}),
    ("recon_", "east", {"M6"}),
    ("pred_", "east", {"M6"}),
    ("scan_", "south", {"M5", "M7"}),
    ("clk", "south", {"M5", "M7"}),
    ("rst_n", "south", {"M5", "M7"}),
]
# Data ports and the units whose skid registers take them. Every register of
# a bit must stand within PORT_REACH um (x plus y) of its pin.
PORT_UNITS = {"desc_": "u_desc_skid", "refw_": "u_refw_skid", "recon_": "u_recon_skid", "pred_": "u_output.u_skid"}
PORT_REACH = 20.0
# Reserved bits from these up are not read, so they have no register.
PORT_RESERVED = {"desc_": 46, "refw_": 122}
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R90", "W": "R270", "FE": "MX90", "FW": "MY90"}
CHAINS = 16


class Check:
    def __init__(self):
        self.failed = 0

    def result(self, name, good, text):
        print(f"{'PASS' if good else 'FAIL'}  {name:12s} {text}")
        if not good:
            self.failed += 1


def sections(path):
    """DEF statements by section, each a list of words."""
    found = {"": []}
    name = ""
    header = re.compile(r"^(VIAS|COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;")
    with open(path) as text:
        statement = []
        for line in text:
            words = line.split()
            if not words:
                continue
            if header.match(line):
                name = words[0]
                found[name] = []
                statement = []
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                name = ""
                continue
            if not name:
                found[""].append(words)
                continue
            if ";" not in words:
                statement.extend(words)
                continue
            for word in words:
                if word == ";":
                    found[name].append(statement)
                    statement = []
                else:
                    statement.append(word)
    return found


def lef_sizes(paths):
    sizes = {}
    via_layers = {}
    for path in paths:
        macro = via = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "VIA":
                    via = words[1]
                    via_layers[via] = set()
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif via and words[0] == "LAYER":
                    via_layers[via].add(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] in (macro, via):
                    macro = via = None
    return sizes, via_layers


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def check_spares(check, table_path, flow, components, nets, net_of, masters, found, units):
    """Spares where the table puts them, fixed, tied low, outputs open, and near every row site."""
    prefix = flow["spare_prefix"]
    tie_cell = flow["spare_tie_cell"]
    reach = float(flow["spare_reach"])
    placed = {c[0]: c for c in components}
    faults = []
    groups = {}
    rows = 0
    with open(table_path) as text:
        next(text)
        for line in text:
            name, master, x, y, group = line.rstrip("\n").split("\t")
            rows += 1
            cell = placed.get(name)
            if cell is None:
                faults.append(f"{name} missing")
                continue
            if cell[1] != master or cell[2] != "FIXED" or cell[4] is None \
                    or abs(cell[4][0] - float(x)) > 0.001 or abs(cell[4][1] - float(y)) > 0.001:
                faults.append(f"{name} is {cell[1]} {cell[2]} at {cell[4] and cell[4][:2]}, table {master} at {x}, {y}")
            box = groups.setdefault(group, list(cell[4] or (0, 0, 0, 0)))
            if cell[4]:
                box[:] = [min(box[0], cell[4][0]), min(box[1], cell[4][1]),
                          max(box[2], cell[4][2]), max(box[3], cell[4][3])]
    listed = rows
    extra = [c[0] for c in components if c[0].startswith(prefix)]
    if len(extra) != listed:
        faults.append(f"{len(extra)} instances named {prefix}*, {listed} in the table")

    # inputs on the group's tie net, driven by its tie cell; outputs open
    pins = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            if inst.startswith(prefix):
                pins.setdefault(inst, []).append((pin, net))
    for inst in extra:
        if masters[inst] == tie_cell:
            continue
        group = inst[:len(prefix) + 4]
        for pin, net in pins.get(inst, []):
            if pin in ("Y", "QN", "CON", "SN"):
                faults.append(f"{inst} output {pin} on net {net}")
            elif pin == "CLK":
                if net.startswith(prefix):
                    faults.append(f"{inst} clock tied to {net}")
            elif net != f"{group}_low" or (f"{group}_tie", "L") not in nets.get(net, []):
                faults.append(f"{inst} input {pin} on {net}, not on {group}_low from {group}_tie")
        if not pins.get(inst):
            faults.append(f"{inst} has no pin on a net")

    # reach from every row's sites, sampled every micron
    farthest = 0.0
    boxes = list(groups.values())
    bucket = {}
    for box in boxes:
        bucket.setdefault((int(box[0] // reach), int(box[1] // reach)), []).append(box)

    def distance(x, y, candidates):
        return min((math.hypot(max(b[0] - x, 0, x - b[2]), max(b[1] - y, 0, y - b[3])) for b in candidates),
                   default=math.inf)

    for words in found[""]:
        if words[0] != "ROW":
            continue
        x0, y0 = float(words[3]) / units, float(words[4]) / units
        count, step = int(words[7]), float(words[11]) / units
        y = y0 + 0.135
        x = x0
        while x <= x0 + count * step:
            near = [b for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                    for b in bucket.get((int(x // reach) + dx, int(y // reach) + dy), [])]
            nearest = distance(x, y, near)
            if nearest > reach:
                nearest = distance(x, y, boxes)
            farthest = max(farthest, nearest)
            x += 1.0
    if farthest > reach:
        faults.append(f"a row site lies {farthest:.1f} um from the nearest group, reach {reach:g} um")
    logic = sum(1 for c in components if not c[0].startswith(prefix)
                and not c[1].startswith(("TAPCELL", "FILLER", "DECAP", "fakeram_")))
    spares = len([i for i in extra if masters[i] != tie_cell])
    share = spares / logic if logic else 0.0
    check.result("spares", not faults and groups,
                 f"{spares} spares and {len(extra) - spares} tie cells in {len(groups)} groups, "
                 f"{100 * share:.2f}% of {logic} cells, every row site within {farthest:.1f} um of a group"
                 if not faults else "; ".join(faults[:4]) + (f" ({len(faults)} faults)" if len(faults) > 4 else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the flow")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--slices", help="slice sites to hold the instances to, within 1 um")
    parser.add_argument("--spares", help="spare cell table of the spare cell stage")
    args = parser.parse_args()

    check = Check()
    flow = settings.read(args.settings)
    with open(args.floorplan) as text:
        plan = json.load(text)
    sizes, via_layers = lef_sizes(args.lef)
    found = sections(args.def_file)

    units = 1000.0
    die = None
    for words in found[""]:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        if words[0] == "DIEAREA":
            numbers = [float(w) for w in words if re.fullmatch(r"-?\d+", w)]
            die = [numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units]
    if die is None:
        print("FAIL  def          no DIEAREA in the DEF")
        sys.exit(1)
    width = die[2] - die[0]
    height = die[3] - die[1]

    # ------------------------------------------------------------ utilization and outline
    # The spare cells count in, since they stand from the start.
    target = float(flow["floorplan_utilization"])
    spare_prefix = flow["spare_prefix"]
    spare_area = 0.0
    for words in found.get("COMPONENTS", []):
        if words[1].startswith(spare_prefix) and words[2] in sizes:
            spare_area += sizes[words[2]][0] * sizes[words[2]][1]
    start = plan["utilization"] + spare_area / plan["core_area_um2"]
    check.result("utilization", abs(start - target) <= 0.005,
                 f"{start:.4f} of the core at the start (synthesized cells and macros {plan['utilization']:.4f}, "
                 f"spare cells {spare_area:.1f} um2), target {target}")
    same_die = all(abs(a - b) < 0.001 for a, b in zip(die, plan["die"]))
    check.result("outline", same_die, f"die {width:.3f} x {height:.3f} um, floorplan {plan['die'][2]} x {plan['die'][3]} um")
    aspect = width / height
    check.result("aspect", 1.59 <= aspect <= 1.61, f"die aspect {aspect:.4f}, allowed 1.59 to 1.61")

    # ------------------------------------------------------------ components
    components = []
    for words in found.get("COMPONENTS", []):
        name, master = words[1], words[2]
        status = orient = None
        x = y = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index + 1] == "(":
                status = word
                x = float(words[index + 2]) / units
                y = float(words[index + 3]) / units
                orient = words[index + 5]
        if master not in sizes:
            check.result("lef", False, f"no LEF size for {master}")
            sys.exit(1)
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        box = None if x is None else (x, y, x + w, y + h)
        components.append((name, master, status, orient, box))

    unplaced = [c[0] for c in components if c[4] is None]
    check.result("placed", not unplaced, f"{len(unplaced)} of {len(components)} instances unplaced"
                 + (f", such as {unplaced[0]}" if unplaced else ""))

    # ------------------------------------------------------------ macros
    macros = [c for c in components if c[1].startswith("fakeram_")]
    allowed = set(settings.words(flow["macro_orientations"]))
    wrong = [f"{c[0]} {ORIENTS.get(c[3], c[3])}" for c in macros if ORIENTS.get(c[3], c[3]) not in allowed]
    check.result("macros", len(macros) == 19 and not wrong,
                 f"{len(macros)} macros, orientations {sorted(set(ORIENTS.get(c[3]) for c in macros))}"
                 + (f"; not R0 or MY: {', '.join(wrong[:3])}" if wrong else ""))

    # ------------------------------------------------------------ keep-out
    size = float(flow["keepout_size"])
    center_x = float(flow["keepout_center_x"]) * width
    center_y = float(flow["keepout_center_y"]) * height
    keepout = (center_x - size / 2, center_y - size / 2, center_x + size / 2, center_y + size / 2)
    inside = [c[0] for c in components if c[4] and overlaps(c[4], keepout)]
    check.result("keepout", not inside,
                 f"{len(inside)} cells in the {size:g} um keep-out at ({center_x:.2f}, {center_y:.2f})"
                 + (f", such as {inside[0]}" if inside else ""))

    # blockages that cover it
    covered = set()
    for words in found.get("BLOCKAGES", []):
        numbers = [float(w) / units for w in words if re.fullmatch(r"-?\d+", w)]
        if len(numbers) < 4:
            continue
        box = numbers[:4]
        if box[0] <= keepout[0] and box[1] <= keepout[1] and box[2] >= keepout[2] and box[3] >= keepout[3]:
            covered.add(words[2] if words[1] == "LAYER" else words[1])
    keep_layers = set(settings.words(flow["keepout_layers"]))
    missing = sorted((keep_layers | {"PLACEMENT"}) - covered)
    check.result("blockages", not missing, "placement and M1 to M5 blockages cover the keep-out"
                 if not missing else f"no blockage over the keep-out on {', '.join(missing)}")

    # wires on M1 to M5
    vias = {}
    for words in found.get("VIAS", []):
        layers = set()
        for index, word in enumerate(words):
            if word == "LAYERS":
                layers |= {words[index + 1], words[index + 3]}
            if word == "RECT":
                layers.add(words[index + 1])
        vias[words[1]] = layers
    vias.update({name: layers for name, layers in via_layers.items() if name not in vias})

    shapes = []
    for section in ("SPECIALNETS", "NETS"):
        for words in found.get(section, []):
            net = words[1]
            layer = None
            half = 0.0
            last = None
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer = words[index + 1]
                    half = 0.0
                    last = None
                    if section == "SPECIALNETS" and index + 2 < len(words) and re.fullmatch(r"\d+", words[index + 2]):
                        half = float(words[index + 2]) / units / 2
                    index += 2
                    continue
                if word == "(" and layer:
                    x = words[index + 1]
                    y = words[index + 2]
                    x = last[0] if x == "*" else float(x) / units
                    y = last[1] if y == "*" else float(y) / units
                    if last is not None:
                        shapes.append((net, layer, (min(last[0], x) - half, min(last[1], y) - half,
                                                    max(last[0], x) + half, max(last[1], y) + half)))
                    last = (x, y)
                    index += 4 if words[index + 3] == ")" else 5
                    continue
                if word == "RECT" and layer is not None and words[index + 1] == "(" and last is not None:
                    # a routed net's patch, given as offsets from the last point
                    offsets = [float(w) / units for w in words[index + 2:index + 6]]
                    shapes.append((net, layer, (last[0] + offsets[0], last[1] + offsets[1],
                                                last[0] + offsets[2], last[1] + offsets[3])))
                    index += 7
                    continue
                if word == "RECT" and layer is not None:
                    numbers = [float(w) / units for w in words[index + 1:index + 10] if re.fullmatch(r"-?\d+", w)]
                    shapes.append((net, words[index + 1] if not re.fullmatch(r"-?\d+", words[index + 1]) else layer,
                                   tuple(numbers[:4])))
                if word in vias and last is not None:
                    for via_layer in vias[word]:
                        shapes.append((net, via_layer, (last[0], last[1], last[0], last[1])))
                index += 1
    drawn = {}
    for shape in shapes:
        drawn[shape[1]] = drawn.get(shape[1], 0) + 1
    if not all(drawn.get(layer) for layer in ("M1", "M2", "M5")):
        check.result("grid", False, f"the DEF's supply shapes by layer look wrong: {drawn}")
    lower = keep_layers | {f"V{n}" for n in range(0, 5)}
    metal = [s for s in shapes if s[1] in lower and overlaps(s[2], keepout)]
    check.result("keepout_m1m5", not metal,
                 f"{len(metal)} wire or via shapes on M1 to M5 in the keep-out"
                 + (f", such as {metal[0][0]} on {metal[0][1]}" if metal else ""))

    # ------------------------------------------------------------ pins
    pins = {}
    for words in found.get("PINS", []):
        name = words[1]
        if "SPECIAL" in words:
            continue
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        for place in ("PLACED", "FIXED", "COVER"):
            if place in words:
                index = words.index(place)
                pins[name] = (layer, float(words[index + 2]) / units, float(words[index + 3]) / units)
    faults = []
    order = {}
    for name, (layer, x, y) in sorted(pins.items()):
        rule = next((r for r in SIDES if name.startswith(r[0])), None)
        if rule is None:
            faults.append(f"{name} belongs to no interface")
            continue
        side = min((("west", x - die[0]), ("east", die[2] - x), ("south", y - die[1]), ("north", die[3] - y)),
                   key=lambda entry: entry[1])[0]
        if side != rule[1] or layer not in rule[2]:
            faults.append(f"{name} on the {side} edge on {layer}, wanted {rule[1]} on {'/'.join(sorted(rule[2]))}")
        bit = re.search(r"^(\w+)\[(\d+)\]$", name)
        if bit:
            order.setdefault(bit.group(1), []).append((int(bit.group(2)), x if rule[1] in ("north", "south") else y))
    for bus, bits in order.items():
        along = [place for _, place in sorted(bits)]
        if along != sorted(along):
            faults.append(f"{bus} is not in bit order along its edge")
    unplaced_ports = len(found.get("PINS", [])) - len(pins) - sum(1 for w in found.get("PINS", []) if "SPECIAL" in w)
    if unplaced_ports:
        faults.append(f"{unplaced_ports} ports unplaced")
    check.result("pins", not faults, f"{len(pins)} signal ports on their interface edges, buses in bit order"
                 if not faults else "; ".join(faults[:4]) + (f" and {len(faults) - 4} more" if len(faults) > 4 else ""))

    # ------------------------------------------------------------ port registers
    boxes = {c[0].replace("\\", ""): c[4] for c in components}
    registers = {}
    for name, box in boxes.items():
        found_register = re.match(r"^(u_\w+_skid|u_output\.u_skid)\.(main|skid)_data_q\[(\d+)\]", name)
        if found_register and box:
            registers.setdefault((found_register.group(1), found_register.group(3)), []).append((name, box))
    far = []
    worst = (0.0, "")
    counted = 0
    for name, (layer, x, y) in sorted(pins.items()):
        bit = re.match(r"^(desc_|refw_|recon_|pred_)data\[(\d+)\]$", name)
        if not bit:
            continue
        own = registers.get((PORT_UNITS[bit.group(1)], bit.group(2)), [])
        if not own and int(bit.group(2)) >= PORT_RESERVED.get(bit.group(1), 1 << 30):
            continue
        if not own:
            far.append(f"{name} has no skid register")
            continue
        for register, box in own:
            distance = abs((box[0] + box[2]) / 2 - x) + abs((box[1] + box[3]) / 2 - y)
            counted += 1
            worst = max(worst, (distance, f"{register} from {name}"))
            if distance > PORT_REACH:
                far.append(f"{register} {distance:.1f} um from {name}")
    check.result("port_regs", counted > 0 and not far,
                 f"{counted} port registers, farthest {worst[0]:.1f} um ({worst[1]}), limit {PORT_REACH:g} um"
                 + (f"; {len(far)} too far, such as {far[0]}" if far else ""))

    # ------------------------------------------------------------ routing layers
    signal = settings.words(flow["route_signal_layers"])
    supply = settings.words(flow["route_supply_layers"])
    mesh = settings.words(flow["grid_mesh_layers"])

    def level(name):
        return int(name[1:]) if re.fullmatch(r"M\d+", name) else 0

    signal_good = level(signal[0]) >= 1 and level(signal[-1]) <= 7
    supply_good = supply == ["M8", "M9"] and mesh == ["M8", "M9"]
    high = sorted({s[1] for s in shapes if s[0] not in ("VDD", "VSS") and level(s[1]) > 7})
    supply_found = sorted({s[1] for s in shapes if s[0] in ("VDD", "VSS") and s[1] in ("M8", "M9")})
    layers_good = signal_good and supply_good and not high and supply_found == ["M8", "M9"]
    check.result("layers", layers_good,
                 f"signal {signal[0]} to {signal[-1]}, supply mesh {' '.join(mesh)}, drawn on {' '.join(supply_found) or 'nothing'}"
                 + (f"; signal wires on {' '.join(high)}" if high else ""))

    # ------------------------------------------------------------ scan chains
    scan_cells = [c for c in components if c[1].startswith("SDF") and not c[0].startswith(spare_prefix)]
    plain = [c[0] for c in components if c[1].startswith("DFF")]
    check.result("scan_cells", not plain and scan_cells,
                 f"{len(scan_cells)} scan flip-flops, {len(plain)} plain ones"
                 + (f", such as {plain[0]}" if plain else ""))
    nets = {}
    net_of = {}
    for words in found.get("NETS", []):
        terms = []
        index = 2
        while index < len(words):
            if words[index] == "(":
                terms.append((words[index + 1], words[index + 2]))
                index += 4
            elif words[index] in ("+", "ROUTED"):
                break
            else:
                index += 1
        nets[words[1]] = terms
        for term in terms:
            net_of[term] = words[1]
    masters = {c[0]: c[1] for c in components}
    scan_names = {c[0] for c in scan_cells}

    def next_stops(net):
        """SI pins and scan outputs that a net reaches through buffers and inverters."""
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inverted = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in nets.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    stops.append(("PIN", pin, inverted))
                elif inst in scan_names and pin == "SI":
                    stops.append((inst, pin, inverted))
                elif pin == "A" and re.match(r"(BUF|HB|INV|CKINV)", masters.get(inst, "")):
                    output = net_of.get((inst, "Y"))
                    if output:
                        queue.append((output, inverted + ("INV" in masters[inst][:5])))
        return stops

    # Each chain is traced from its scan input: through buffers to one SI
    # pin, from that flip-flop's QN on, until it reaches a scan output.
    chains = []
    faults = []
    stitched = set()
    for port in sorted((t[1] for n in nets.values() for t in n if t[0] == "PIN" and t[1].startswith("scan_in")),
                       key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        net = net_of[("PIN", port)]
        length = inversions = 0
        tail = None
        while True:
            stops = next_stops(net)
            if len(stops) != 1:
                faults.append(f"{port} reaches {len(stops)} SI pins or scan outputs after {length} flip-flops")
                break
            inst, pin, inverted = stops[0]
            inversions += inverted
            if inst == "PIN":
                chains.append((port, pin, length, inversions % 2, tail))
                break
            if inst in stitched:
                faults.append(f"{port} loops back to {inst}")
                break
            stitched.add(inst)
            length += 1
            inversions += 1
            tail = inst
            net = net_of.get((inst, "QN"))
            if net is None:
                faults.append(f"{port} stops at {inst}, whose QN drives nothing")
                break
    lengths = [chain[2] for chain in chains]
    spread = max(lengths) - min(lengths) if lengths else 0
    loose = len(scan_cells) - len(stitched)
    if len(chains) != CHAINS:
        faults.append(f"{len(chains)} chains, target {CHAINS}")
    if loose:
        faults.append(f"{loose} scan flip-flops in no chain")
    if spread > max(1, sum(lengths) // max(1, len(lengths)) // 100):
        faults.append(f"lengths {min(lengths)} to {max(lengths)} are not near-equal")
    crossed = [f"{c[0]} to {c[1]}" for c in chains if re.sub(r"\D", "", c[0]) != re.sub(r"\D", "", c[1])]
    if crossed:
        faults.append(f"chains end on another index: {', '.join(crossed[:3])}")
    synchronized = [c[4] for c in chains if c[4] and c[4].replace("\\", "").startswith("u_reset.")]
    if synchronized:
        faults.append(f"chains end on the reset register {synchronized[0]}")
    check.result("chains", not faults,
                 f"{len(chains)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flip-flops, "
                 f"{len(stitched)} of {len(scan_cells)} stitched, {sum(c[3] for c in chains)} inverted end to end"
                 if not faults else "; ".join(faults[:4]))

    # ------------------------------------------------------------ slices
    if args.slices:
        placed = {c[0].replace("\\", ""): c for c in components}
        far = []
        count = 0
        with open(args.slices) as text:
            next(text)
            for line in text:
                name, x, y, _ = line.rstrip("\n").split("\t")
                count += 1
                cell = placed.get(name.replace("\\", ""))
                if cell is None or cell[4] is None or abs(cell[4][0] - float(x)) > 1.0 or abs(cell[4][1] - float(y)) > 1.0:
                    far.append(name)
        check.result("slices", count > 0 and not far,
                     f"{count - len(far)} of {count} lane and port registers within 1 um of their sites"
                     + (f", such as {far[0]} off" if far else ""))

    # ------------------------------------------------------------ spare cells
    if args.spares:
        check_spares(check, args.spares, flow, components, nets, net_of, masters, found, units)

    if check.failed:
        print(f"check_floorplan: {check.failed} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
