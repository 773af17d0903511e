#!/usr/bin/env python3
"""ECO budget: cells added and resized against the base, and hold-buffer area.

With --removals, a functional ECO's budget: cells removed count as changes
too, every removed cell must be on the patch's own list, and every added
register must be a scan flop."""

import argparse
import fnmatch
import re
import sys

FLOP_MASTERS = ("DFF*", "SDF*", "DHL*", "DLL*", "ICG*")

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)\b")
COUNT = re.compile(r"^COMPONENTS (\d+) ;")


class CheckError(Exception):
    pass


def read_lef_masters(paths):
    """Class and area in um2 of every master in the LEF files"""
    masters = {}
    for path in paths:
        name = None
        kind = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
                kind = None
            elif name and words[:1] == ["CLASS"]:
                kind = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                masters[name] = (kind, float(words[1]) * float(words[3]))
            elif name and words == ["END", name]:
                if name not in masters or kind is None:
                    raise CheckError(f"{path}: no SIZE or CLASS for {name}")
                masters[name] = (kind, masters[name][1])
                name = None
    if not masters:
        raise CheckError("no masters in the LEF files")
    return masters


def read_components(path):
    """Master of every component in a DEF, by instance name"""
    components = {}
    expected = None
    try:
        file = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    with file:
        for line in file:
            if expected is None:
                match = COUNT.match(line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = COMPONENT.match(line)
            if match:
                components[match.group(1)] = match.group(2)
            elif line.strip() and not line.lstrip().startswith("+"):
                raise CheckError(f"{path}: cannot parse component line: {line.strip()}")
    if expected is None:
        raise CheckError(f"{path}: no COMPONENTS section")
    if len(components) != expected:
        raise CheckError(f"{path}: {len(components)} components read, {expected} declared")
    return components


def kind_of(master, masters, path):
    if master not in masters:
        raise CheckError(f"{path}: master {master} is in no LEF file")
    return masters[master][0]


def listed_names(path, cache={}):
    """Names in a file, one a line"""
    if path not in cache:
        try:
            cache[path] = {line.strip().replace("\\", "") for line in open(path) if line.strip()}
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
    return cache[path]


def is_physical(kind):
    return kind in ("CORE SPACER", "CORE WELLTAP")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the routed base")
    parser.add_argument("--final", required=True, help="DEF of the ECO")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of cells and macros")
    parser.add_argument("--change-limit", type=float, default=2.0,
                        help="cells added and resized, in percent of the base's instances")
    parser.add_argument("--hold-limit", type=float, default=10.0,
                        help="hold-buffer area, in percent of the standard-cell area")
    parser.add_argument("--hold-pattern", default="hold*", help="instance names of hold buffers")
    parser.add_argument("--removals", help="cells that the patch removes, one name a line")
    parser.add_argument("--changes-out", help="file to list the added and resized cells in, for a picture")
    parser.add_argument("--change-max", type=int, help="most cells added, resized and removed")
    parser.add_argument("--reserve", type=int, default=0, help="changes to keep in hand below --change-max")
    parser.add_argument("--kind", action="append", default=[], metavar="NAME=PATTERN",
                        help="kind of the added cells whose names match (@FILE: names listed in FILE); the "
                        "first match counts, and cells of no kind, with the resized ones, are the repair's")
    args = parser.parse_args()

    try:
        masters = read_lef_masters(args.lef)
        start = read_components(args.start)
        final = read_components(args.final)
    except CheckError as error:
        print(f"eco: FAIL {error}")
        return 1

    failures = []
    try:
        # Fill, decap and tap cells are left out of every count
        base = {name: master for name, master in start.items()
                if not is_physical(kind_of(master, masters, args.start))}
        eco = {name: master for name, master in final.items()
               if not is_physical(kind_of(master, masters, args.final))}
    except CheckError as error:
        print(f"eco: FAIL {error}")
        return 1

    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = sorted(name for name in set(base) & set(eco) if base[name] != eco[name])
    if args.changes_out:
        with open(args.changes_out, "w") as out:
            out.writelines(f"added {name}\n" for name in added)
            out.writelines(f"resized {name}\n" for name in resized)

    changed = len(added) + len(resized)
    kinds = "added or resized"
    if args.removals:
        changed += len(removed)
        kinds = "added, resized or removed"
    share = 100.0 * changed / len(base)
    print(f"eco: {len(base)} base instances, {len(added)} added, {len(resized)} resized, "
          f"{len(removed)} removed")
    print(f"eco: {changed} {kinds}, {share:.2f}% of the base (limit {args.change_limit:g}%)")
    if args.kind:
        kinds_of = []
        for entry in args.kind:
            name, _, pattern = entry.partition("=")
            if not pattern:
                print(f"eco: FAIL kind {entry} has no pattern")
                return 1
            kinds_of.append((name, pattern))
        counts = {name: 0 for name, _ in kinds_of}
        counts["repair"] = len(resized)

        def matches(cell, pattern):
            if pattern.startswith("@"):
                return cell.replace("\\", "") in listed_names(pattern[1:])
            return fnmatch.fnmatch(cell, pattern)

        try:
            for cell in added:
                kind = next((name for name, pattern in kinds_of if matches(cell, pattern)), "repair")
                counts[kind] += 1
        except CheckError as error:
            print(f"eco: FAIL {error}")
            return 1
        counts["removed"] = len(removed)
        print("eco: by kind: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
    if args.change_max is not None:
        room = args.change_max - changed
        print(f"eco: {changed} of at most {args.change_max} changes, {room} in hand (at least {args.reserve})")
        if room < args.reserve:
            failures.append(f"{changed} changes leave {room} of {args.change_max} in hand, "
                            f"fewer than {args.reserve}")
    if share > args.change_limit:
        failures.append(f"{changed} cells {kinds}, {share:.2f}% of the base, "
                        f"over {args.change_limit:g}%")
    if args.removals:
        try:
            listed = {line.strip().replace("\\", "") for line in open(args.removals) if line.strip()}
        except OSError as error:
            print(f"eco: FAIL cannot read {args.removals}: {error.strerror}")
            return 1
        unlisted = [name for name in removed if name.replace("\\", "") not in listed]
        if unlisted:
            failures.append(f"{len(unlisted)} base cells removed outside the patch, such as {unlisted[0]}")
        print(f"eco: {len(removed)} removed, {len(removed) - len(unlisted)} of them on the patch's list "
              f"of {len(listed)}")
        for name in added:
            master = eco[name]
            if any(fnmatch.fnmatch(master, p) for p in FLOP_MASTERS) and not fnmatch.fnmatch(master, "SDF*"):
                failures.append(f"added register {name} is a {master}, not a scan flop")
    elif removed:
        failures.append(f"{len(removed)} base cells removed, such as {removed[0]}")

    # Flops and macros keep their size
    for name in resized:
        master = base[name]
        if masters[master][0] == "BLOCK" or any(fnmatch.fnmatch(master, p) for p in FLOP_MASTERS):
            failures.append(f"{name} resized from {master} to {eco[name]}")

    # Hold buffers against the standard-cell area, macros aside
    cell_area = sum(masters[master][1] for master in eco.values() if masters[master][0] != "BLOCK")
    hold = [name for name in eco if fnmatch.fnmatch(name, args.hold_pattern)]
    hold_area = sum(masters[eco[name]][1] for name in hold)
    hold_share = 100.0 * hold_area / cell_area
    new_hold = sum(1 for name in added if fnmatch.fnmatch(name, args.hold_pattern))
    print(f"eco: {len(hold)} hold buffers ({new_hold} new), {hold_area:.1f} um2 of {cell_area:.1f} um2 "
          f"of standard cells, {hold_share:.2f}% (limit {args.hold_limit:g}%)")
    if hold_share > args.hold_limit:
        failures.append(f"hold buffers take {hold_share:.2f}% of the cell area, over {args.hold_limit:g}%")

    for failure in failures:
        print(f"eco: FAIL {failure}")
    if failures:
        return 1
    print("eco: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
