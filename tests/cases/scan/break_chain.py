#!/usr/bin/env python3
"""Copy a stitched netlist with one chain broken as a case file says."""

import argparse
import re
import sys
from pathlib import Path


def instance_span(lines, name):
    """First and last line of the instance called name."""
    head = re.compile(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+" + re.escape("\\" + name) + r"\s*\(")
    for first, line in enumerate(lines):
        if head.match(line):
            last = first
            while not lines[last].rstrip().endswith(");"):
                last += 1
            return first, last
    sys.exit(f"break_chain: instance {name} is not in the netlist")


def scan_input(lines, span):
    for number in range(span[0], span[1] + 1):
        match = re.search(r"\.SI\(([^)]*)\)", lines[number])
        if match:
            return number, match
    sys.exit("break_chain: the flop has no SI pin")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    action, chain, position = Path(args.case).read_text().split()
    names = {}
    for line in Path(args.chains).read_text().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[0] == chain:
            names[int(fields[1])] = fields[4].replace("\\", "")
    position = int(position)
    lines = Path(args.netlist).read_text().splitlines(keepends=True)

    first_line, first = scan_input(lines, instance_span(lines, names[position]))
    if action == "cut":
        # The flop's scan input is tied low, which cuts the chain in front of it
        lines[first_line] = lines[first_line][:first.start(1)] + "1'b0" + lines[first_line][first.end(1):]
    elif action == "swap":
        # The scan inputs of two neighbours are exchanged
        second_line, second = scan_input(lines, instance_span(lines, names[position + 1]))
        first_net, second_net = first.group(1), second.group(1)
        lines[first_line] = lines[first_line][:first.start(1)] + second_net + lines[first_line][first.end(1):]
        lines[second_line] = lines[second_line][:second.start(1)] + first_net + lines[second_line][second.end(1):]
    else:
        sys.exit(f"break_chain: unknown action {action}")

    Path(args.out).write_text("".join(lines))
    print(f"break_chain: {action} chain {chain} at position {position}")


if __name__ == "__main__":
    main()
