#!/usr/bin/env python3
# ============================================================================
# scan_table.py : scan chain lengths from scan_chains.tsv
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import document  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True, help="scan_chains.tsv of the flow")
    parser.add_argument("--traced", help="chains.txt of the scan shift check, with the inversions it traced")
    parser.add_argument("--document", help="document whose 'scan chains' block takes the table")
    args = parser.parse_args()

    lengths = Counter()
    with open(args.chains) as text:
        if next(text).split() != ["chain", "position", "instance"]:
            raise SystemExit(f"scan_table: {args.chains} has no chain, position, instance header")
        for line in text:
            lengths[int(line.split("\t")[0])] += 1

    # The shift check traces each chain in the netlist, so its lengths must
    # be the same as the flow's.
    inverted = {}
    if args.traced:
        with open(args.traced) as text:
            for line in text:
                found = re.match(r"^\s*(\d+)\s+(\d+)\s+([01])\s*$", line)
                if found:
                    chain, length, parity = (int(value) for value in found.groups())
                    if lengths.get(chain) != length:
                        raise SystemExit(f"scan_table: chain {chain} is {lengths.get(chain)} long in "
                                         f"{args.chains} and {length} in {args.traced}")
                    inverted[chain] = "yes" if parity else "no"
        if set(inverted) != set(lengths):
            raise SystemExit(f"scan_table: {args.traced} traced chains {sorted(inverted)}")

    headers = ["Chain", "Input", "Output", "Flip-flops"] + (["Inverts"] if inverted else [])
    rows = [[str(chain), f"scan_in[{chain}]", f"scan_out[{chain}]", document.number(lengths[chain])]
            + ([inverted[chain]] if inverted else []) for chain in sorted(lengths)]
    rows.append(["Total", "", "", document.number(sum(lengths.values()))] + ([""] if inverted else []))
    text = document.table("Scan chains", headers, rows, right=("Flip-flops",))
    print(text)
    if args.document:
        document.replace(args.document, "scan chains", text)


if __name__ == "__main__":
    main()
