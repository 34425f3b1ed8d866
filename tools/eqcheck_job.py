#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : netlist copy and eqcheck job file
# ============================================================================

import argparse
import os
import re
import shutil
import sys
import textwrap

# Findings of gatesyn ref that leave values of the reference open.
OPEN_VALUE_KINDS = {"x", "undriven", "full_case", "parallel_case"}
REFUSED_KINDS = {"z", "stop"}


def fail(message):
    print(f"eqcheck_job: {message}", file=sys.stderr)
    sys.exit(1)


# ---------------------------------------------------------------- netlist
def strip_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if header is None:
        fail(f"no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]

    # The port stays as a wire, so that its drivers and readers are unchanged.
    for port in ports:
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"(\s*;)"
        text, count = re.subn(pattern, r"\1wire\2" + port + r"\3", text, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in the netlist")
    return text


def drop_pinless(text):
    # Tap, fill and decap cells have no pins and no logic.
    pattern = r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$\n?"
    return re.subn(pattern, "", text, flags=re.M)


# ---------------------------------------------------------------- hints
def link_tree(source, target):
    # Hard links, since eqcheck refuses a path through a symbolic link.
    for root, _, files in os.walk(source):
        folder = os.path.join(target, os.path.relpath(root, source))
        os.makedirs(folder, exist_ok=True)
        for name in files:
            try:
                os.link(os.path.join(root, name), os.path.join(folder, name))
            except OSError:
                shutil.copy2(os.path.join(root, name), os.path.join(folder, name))


# ---------------------------------------------------------------- findings
def read_findings(path):
    kinds = {}
    with open(path) as findings:
        for line in findings:
            words = line.split(maxsplit=1)
            if words:
                kinds.setdefault(words[0], []).append(words[1].strip() if len(words) > 1 else "")
    return kinds


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--findings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--budget", type=int, required=True)
    parser.add_argument("--reason", default="")
    args = parser.parse_args()

    folder = os.path.realpath(args.folder)
    inputs = os.path.join(folder, "in")
    reference = os.path.realpath(args.reference)
    if os.path.dirname(reference) != inputs:
        fail(f"the reference must lie in {inputs}")

    # ------------------------------------------------------------ netlist copy
    netlist = args.netlist
    with open(netlist) as source:
        text = source.read()
    text = strip_ports(text, args.top, args.remove_port)
    text, dropped = drop_pinless(text)
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(text)
    print(f"eqcheck_job: netlist {netlist}, {dropped} cells without pins left out, "
          f"ports left out: {' '.join(args.remove_port) or 'none'}")

    # ------------------------------------------------------------ findings
    kinds = read_findings(args.findings)
    refused = sorted(REFUSED_KINDS & kinds.keys())
    if refused:
        fail(f"the reference has findings of kind {', '.join(refused)}: {kinds[refused[0]][0]}")
    open_kinds = sorted(OPEN_VALUE_KINDS & kinds.keys())
    golden_x = "dont_care" if open_kinds else "free"
    for kind in open_kinds:
        print(f"eqcheck_job: {len(kinds[kind])} findings of kind {kind}, such as {kinds[kind][0]}")

    # ------------------------------------------------------------ hints
    # Without the stages of synthesis the search on the full block ended
    # with no answer, so a missing folder stops the check here.
    if not os.path.isdir(args.hints):
        fail(f"no stages folder {args.hints}: synthesis must write it (synthesize -stages)")
    link_tree(args.hints, os.path.join(inputs, "hints"))

    # ------------------------------------------------------------ job
    boxes = os.path.basename(reference) + ".boxes"
    holds = ", ".join(item.replace("=", ": ") for item in args.hold)
    lines = [f"# {line}" for line in textwrap.wrap(args.reason, 76)]
    if open_kinds:
        lines.append(f"# golden_x is dont_care, since the reference holds x ({', '.join(open_kinds)}).")
    lines += [
        f"input_paths:",
        f"  - ['in/{os.path.basename(reference)}', 'in/{boxes}']",
        f"  - ['in/netlist.v', 'in/{boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        f"mode: replace",
        f"golden_x: {golden_x}",
        f"coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if holds:
        lines.append(f"constants: {{{holds}}}")
    lines.append("hints: ['in/hints']")
    lines += [
        f"report_json: 'report.json'",
        f"log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.budget}",
    ]
    with open(os.path.join(folder, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
