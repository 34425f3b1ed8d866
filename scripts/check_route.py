#!/usr/bin/env python3
# ============================================================================
# check_route.py : routed slack and router violations against pending
# ============================================================================

import argparse
import fnmatch
import re
import sys

SLACK_LINE = re.compile(
    r"^(\w+):\s+(func|shift)\s+(slow|fast)\s+setup WNS\s+(-?[\d.]+) ps TNS\s+(-?[\d.]+) ps, "
    r"hold WNS\s+(-?[\d.]+) ps TNS\s+(-?[\d.]+) ps$")
VIOLATION_LINE = re.compile(r"^(\w+):.*?(\d+) router violations$")
CORNERS = {"slow": "SS", "fast": "FF"}


def pending_keys(path):
    keys = []
    with open(path) as pending:
        for line in pending:
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key, keys):
    # a row NAME:CHECK covers every item of that check
    for row in keys:
        if fnmatch.fnmatchcase(key, row) or fnmatch.fnmatchcase(key, row + ":*"):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the last routed stage")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--design", required=True)
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    slack_lines = 0
    violation_lines = 0
    failures = []

    with open(args.log) as log:
        lines = log.read().splitlines()

    # slack by mode and corner
    for line in lines:
        match = SLACK_LINE.match(line)
        if not match:
            continue
        slack_lines += 1
        stage, mode, corner, setup, _, hold, _ = match.groups()
        for kind, value in (("setup", float(setup)), ("hold", float(hold))):
            print(f"{stage} {mode} {corner} {kind} WNS {value:.1f} ps")
            if value < 0.0:
                key = f"{args.design}:slack:{kind}/{mode}/{CORNERS[corner]}"
                if listed(key, keys):
                    print(f"  listed: {key}")
                else:
                    failures.append(f"{kind} slack {value:.1f} ps in {mode} at {corner}, not in pending ({key})")

    # router violations
    for line in lines:
        match = VIOLATION_LINE.match(line)
        if not match:
            continue
        violation_lines += 1
        count = int(match.group(2))
        print(f"{match.group(1)} router violations {count}")
        if count > 0:
            key = f"{args.design}:routing:rules/*"
            if listed(f"{args.design}:routing", keys) or listed(key, keys):
                print(f"  listed: {args.design}:routing")
            else:
                failures.append(f"{count} router violations, not in pending")

    if slack_lines != 4:
        failures.append(f"expected 4 slack lines (two modes, two corners), read {slack_lines}")
    if violation_lines == 0:
        failures.append("no router violation count in the log")

    for failure in failures:
        print(f"ROUTE FAIL {failure}")
    if failures:
        return 1
    print("ROUTE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
