#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain lengths and inversions from the netlist
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16

# Cells that a chain may pass through: scan flip-flops from SI to QN, and
# buffers and inverters from A to Y.
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7")
INVERTER = re.compile(r"^(CK)?INV\w*x\w+_ASAP7")
OUTPUT_PINS = {"Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN"}


def fail(message):
    print(f"scan_chains: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- readers
class Design:
    def __init__(self):
        self.masters = {}
        self.pins = defaultdict(dict)      # instance -> pin -> net
        self.driver = {}                   # net -> (instance, output pin)
        self.aliases = {}                  # net -> net that drives it through an assign
        self.ports = {}                    # port -> net
        self.pinless = set()               # masters placed without connections
        self.enables = {}                  # SE net -> reaches scan_en

    def connect(self, instance, pin, net):
        self.pins[instance][pin] = net
        if pin in OUTPUT_PINS:
            self.driver[net] = (instance, pin)


def bare(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_verilog(path, top):
    design = Design()
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if start is None:
        fail(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    body = re.sub(r"//[^\n]*|/\*.*?\*/", "", body, flags=re.S)

    for match in re.finditer(r"\bassign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", body):
        design.aliases[bare(match.group(1))] = bare(match.group(2))

    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    for match in instance.finditer(body):
        master, name = match.group(1), bare(match.group(2))
        if master in ("module", "input", "output", "inout", "wire", "assign", "reg"):
            continue
        design.masters[name] = master
        if not match.group(3).strip():
            design.pinless.add(master)
        for pin in connection.finditer(match.group(3)):
            if pin.group(2):
                design.connect(name, pin.group(1), bare(pin.group(2)))
    return design


def read_def(path):
    design = Design()
    with open(path) as source:
        text = source.read()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if components is None or nets is None:
        fail(f"{path} has no COMPONENTS or NETS section")
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        design.masters[match.group(1).replace("\\", "")] = match.group(2)
    for statement in nets.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head is None:
            continue
        net = head.group(1).replace("\\", "")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement):
            instance = instance.replace("\\", "")
            if instance == "PIN":
                design.ports[pin.replace("\\", "")] = net
                continue
            design.connect(instance, pin, net)
    return design


# ---------------------------------------------------------------- tracing
# Each chain is walked back from its scan_out to its scan_in.
def trace(design, chain):
    net = design.ports.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    source = design.ports.get(f"scan_in[{chain}]", f"scan_in[{chain}]")
    flops = 0
    inversions = 0
    seen = set()
    while True:
        while net in design.aliases and net not in design.driver:
            net = design.aliases[net]
        if net == source:
            return flops, inversions % 2
        if net in seen:
            fail(f"chain {chain} loops at net {net}")
        seen.add(net)
        if net not in design.driver:
            ports = [port for port, port_net in design.ports.items() if port_net == net]
            if ports or net.startswith("scan_in["):
                fail(f"chain {chain} starts at {(ports or [net])[0]}, not at scan_in[{chain}]")
            fail(f"chain {chain}: net {net} has no driver (the chain is cut)")
        instance, pin = design.driver[net]
        master = design.masters.get(instance, "")
        if SCAN_FLOP.match(master) and pin == "QN":
            flops += 1
            inversions += 1
            net = design.pins[instance].get("SI")
            if not from_scan_enable(design, design.pins[instance].get("SE")):
                fail(f"chain {chain}: SE of {instance} is not driven from scan_en")
        elif BUFFER.match(master) and pin == "Y":
            net = design.pins[instance].get("A")
        elif INVERTER.match(master) and pin == "Y":
            inversions += 1
            net = design.pins[instance].get("A")
        else:
            fail(f"chain {chain} passes through {instance} ({master}, pin {pin}), "
                 f"which is neither a scan flip-flop nor a buffer or inverter")
        if net is None:
            fail(f"chain {chain}: {instance} has an open input (the chain is cut)")


# SE must reach scan_en through buffers and an even count of inverters.
def from_scan_enable(design, net):
    start = net
    if net in design.enables:
        return design.enables[net]
    port = design.ports.get("scan_en", "scan_en")
    inversions = 0
    while net is not None and net != port:
        while net in design.aliases and net not in design.driver:
            net = design.aliases[net]
        if net == port or net not in design.driver:
            break
        instance, pin = design.driver[net]
        master = design.masters.get(instance, "")
        if INVERTER.match(master) and pin == "Y":
            inversions += 1
        elif not BUFFER.match(master) or pin != "Y":
            net = None
            break
        net = design.pins[instance].get("A")
    design.enables[start] = net == port and inversions % 2 == 0
    return design.enables[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="stitched Verilog netlist")
    parser.add_argument("--def", dest="def_file", help="stitched DEF")
    parser.add_argument("--top", default="gpm_blender")
    parser.add_argument("--plusargs", help="file for the bench's plusargs")
    parser.add_argument("--stubs", help="file for empty modules of the cells without pins")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells, which no chain holds")
    args = parser.parse_args()

    if bool(args.netlist) == bool(args.def_file):
        fail("give exactly one of --netlist and --def")
    design = read_verilog(args.netlist, args.top) if args.netlist else read_def(args.def_file)

    # ------------------------------------------------------------ chains
    lengths = []
    parities = []
    for chain in range(CHAINS):
        length, parity = trace(design, chain)
        lengths.append(length)
        parities.append(parity)

    # ------------------------------------------------------------ coverage
    spares = [name for name, master in design.masters.items()
              if SCAN_FLOP.match(master) and name.startswith(args.spare_prefix)]
    scan_flops = sum(1 for master in design.masters.values() if SCAN_FLOP.match(master)) - len(spares)
    plain_flops = [name for name, master in design.masters.items()
                   if re.match(r"^DFF\w+_ASAP7", master)]

    print("chain  length  parity")
    for chain in range(CHAINS):
        print(f"{chain:5d}  {lengths[chain]:6d}  {parities[chain]:6d}")
    print(f"total  {sum(lengths):6d}  of {scan_flops} scan flip-flops, "
          f"chains {min(lengths)} to {max(lengths)}, {len(spares)} spare scan flip-flops outside them")

    if args.plusargs:
        words = [f"+chain{chain}_length={lengths[chain]} +chain{chain}_parity={parities[chain]}"
                 for chain in range(CHAINS)]
        with open(args.plusargs, "w") as output:
            output.write(" ".join(words) + "\n")

    # Tap, fill and decap cells have no function, so the simulator gets
    # empty modules of their names.
    if args.stubs:
        with open(args.stubs, "w") as output:
            for master in sorted(design.pinless):
                output.write(f"module {master};\nendmodule\n")

    if plain_flops:
        fail(f"{len(plain_flops)} flip-flops are not scan flip-flops, such as {plain_flops[0]}")
    if sum(lengths) != scan_flops:
        fail(f"the chains hold {sum(lengths)} of {scan_flops} scan flip-flops")


if __name__ == "__main__":
    main()
