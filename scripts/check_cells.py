#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist, and the floorplan utilization verdict."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Taps, fill and decap have no function and no threshold choice
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

UTILIZATION = re.compile(r"^(ok|FAIL)\s+utilization\s+([0-9.]+)%(.*)$")


def slvt_share(path, limit):
    try:
        text = Path(path).read_text()
    except OSError as error:
        print(f"cells: FAIL cannot read {path}: {error}")
        return False

    counts = {"R": 0, "L": 0, "SL": 0}
    others = 0
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        flavor = STANDARD_CELL.search(master)
        if flavor:
            if not PHYSICAL.match(master):
                counts[flavor.group(1)] += 1
        else:
            others += 1

    total = sum(counts.values())
    if total == 0:
        print(f"cells: FAIL no standard cells in {path}")
        return False
    share = 100.0 * counts["SL"] / total
    print(f"cells: {total} standard cells (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}), "
          f"{others} other instances, SLVT {share:.1f}% (limit {limit:g}%)")
    if share > limit:
        print(f"cells: FAIL SLVT cells are {share:.1f}% of standard cells, over {limit:g}%")
        return False
    return True


def floorplan_utilization(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        print(f"cells: FAIL cannot read the floorplan check {path}: {error}")
        return False
    verdicts = [UTILIZATION.match(line) for line in lines]
    verdicts = [match for match in verdicts if match]
    if len(verdicts) != 1:
        print(f"cells: FAIL {path} has {len(verdicts)} judged utilization lines, expected one from the floorplan stage")
        return False
    verdict, figure, detail = verdicts[0].groups()
    print(f"cells: floorplan utilization {figure}%{detail}")
    if verdict != "ok":
        print(f"cells: FAIL floorplan utilization {figure}% is off its target")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="netlist whose cells are counted")
    parser.add_argument("--slvt-limit", type=float, default=35.0, help="percent of standard cells")
    parser.add_argument("--floorplan-report", help="report of the floorplan check at the floorplan stage")
    args = parser.parse_args()
    if not args.netlist and not args.floorplan_report:
        parser.error("give --netlist, --floorplan-report or both")

    passed = True
    if args.netlist:
        passed &= slvt_share(args.netlist, args.slvt_limit)
    if args.floorplan_report:
        passed &= floorplan_utilization(args.floorplan_report)
    print("cells: passed" if passed else "cells: failed")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
