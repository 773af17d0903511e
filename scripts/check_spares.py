#!/usr/bin/env python3
"""Spare cell groups: each packed within its reach, none in a pin channel,
a placement blockage or a macro's keep-out, and every group of the mix."""

import argparse
import collections
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
REGION = re.compile(r"^\s*- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
BLOCKAGE = re.compile(r"^\s*- PLACEMENT .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
SPARE = re.compile(r"^spare_(\w+?)_(inv\d|nand\d|nor\d|aoi22|oai22|and2|or2|buf|flop\d|tie)$")


class CheckError(Exception):
    pass


def read_sizes(paths):
    """Width and height in um of every LEF macro"""
    sizes = {}
    for path in paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of cells and macros")
    parser.add_argument("--groups", required=True, help="table of the groups")
    parser.add_argument("--reach-um", type=float, default=10.0, help="largest side of a group")
    parser.add_argument("--halo-um", type=float, default=2.0, help="keep-out around each macro")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        units = 1000
        components = []
        regions = []
        blockages = []
        section = None
        for line in open(args.def_file):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            words = line.split()
            if words and words[0] in ("COMPONENTS", "REGIONS", "BLOCKAGES") and len(words) >= 2:
                section = words[0]
                continue
            if words[:1] == ["END"]:
                section = None
                continue
            if section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    components.append(match.groups())
            elif section == "REGIONS":
                match = REGION.match(line)
                if match:
                    regions.append((match.group(1), [int(value) / units for value in match.groups()[1:]]))
            elif section == "BLOCKAGES":
                match = BLOCKAGE.match(line)
                if match:
                    blockages.append([int(value) / units for value in match.groups()])
        expected = {row["group"]: int(row["flops"]) for row in csv.DictReader(open(args.groups))}
    except (OSError, CheckError) as error:
        print(f"spares: FAIL {error}")
        return 1
    if not components:
        print(f"spares: FAIL no components in {args.def_file}")
        return 1

    failures = []
    keep_outs = [(f"pin channel {name}", box) for name, box in regions if name.startswith("pin_channel")]
    keep_outs += [("placement blockage", box) for box in blockages]
    groups = collections.defaultdict(list)
    for name, master, x, y, orient in components:
        if master not in sizes:
            print(f"spares: FAIL master {master} of {name} is in no LEF file")
            return 1
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height)
        if master.startswith("fakeram"):
            keep_outs.append((f"keep-out of {name}", (box[0] - args.halo_um, box[1] - args.halo_um,
                                                      box[2] + args.halo_um, box[3] + args.halo_um)))
        match = SPARE.match(name)
        if match:
            groups[match.group(1)].append((name, match.group(2), box))

    for group, cells in sorted(groups.items()):
        x0 = min(box[0] for _, _, box in cells)
        y0 = min(box[1] for _, _, box in cells)
        x1 = max(box[2] for _, _, box in cells)
        y1 = max(box[3] for _, _, box in cells)
        kinds = collections.Counter(re.sub(r"^(inv|nand|nor|flop)\d$", r"\1", kind) for _, kind, _ in cells)
        flops = kinds.pop("flop", 0)
        print(f"spares: {group}: {len(cells)} cells in {x1 - x0:.1f} x {y1 - y0:.1f} um at ({x0:.1f}, {y0:.1f})")
        if max(x1 - x0, y1 - y0) > args.reach_um:
            failures.append(f"group {group} spans {x1 - x0:.1f} x {y1 - y0:.1f} um, over {args.reach_um:g}")
        mix = {"inv": 2, "nand": 2, "nor": 2, "aoi22": 1, "oai22": 1, "and2": 1, "or2": 1, "buf": 1, "tie": 1}
        if dict(kinds) != mix or flops != expected.get(group):
            failures.append(f"group {group} holds {dict(kinds)} and {flops} flops, not the mix")
        for name, _, box in cells:
            for label, keep_out in keep_outs:
                if overlaps(box, keep_out):
                    failures.append(f"{name} lies in a {label}")
    missing = sorted(set(expected) - set(groups))
    if missing:
        failures.append(f"groups {', '.join(missing)} are not in the layout")
    print(f"spares: {len(groups)} groups, {sum(len(cells) for cells in groups.values())} cells, "
          f"{len(keep_outs)} pin channels, blockages and macro keep-outs")

    for failure in failures:
        print(f"spares: FAIL {failure}")
    if failures:
        return 1
    print("spares: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
