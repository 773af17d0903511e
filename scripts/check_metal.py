#!/usr/bin/env python3
"""Metal-only change: cells, fill, pins and power as in the start DEF, every
net that the change does not touch routed exactly as before, and the masks
that the touched nets' wiring changes."""

import argparse
import collections
import re
import sys
import tomllib


class CheckError(Exception):
    pass


def sections(path):
    """Statements of the DEF sections that a metal-only change must keep or may change."""
    wanted = {"COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS"}
    result = {name: {} for name in wanted}
    current = None
    statement = None
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for line in lines:
        words = line.split()
        if not words:
            continue
        if current is None:
            if words[0] in wanted and len(words) >= 2:
                current = words[0]
            continue
        if words[0] == "END" and words[1:2] == [current]:
            current = None
            continue
        if words[0] == "-":
            statement = [words[1], []]
            result[current][words[1]] = statement[1]
            words = words[2:]
        if statement is None:
            raise CheckError(f"{path}: cannot parse {line.strip()}")
        statement[1].extend(words)
    for name in wanted:
        if not result[name] and name != "VIAS":
            raise CheckError(f"{path}: no {name} section")
    return result


def connections(words):
    """Pins of a net statement"""
    pins = []
    index = 0
    while index < len(words) and words[index] == "(":
        pins.append((words[index + 1], words[index + 2]))
        index += 4
    return sorted(pins), words[index:]


def segments(words, via_layers):
    """Shapes of a net's routing as (layer, text) pairs, one per point, rectangle or via"""
    shapes = []
    layer = None
    routing = False
    index = 0
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word == "+":
            routing = words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            index += 1
            continue
        if not routing:
            index += 1
            continue
        if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
            layer = words[index + 1]
            index += 2
            continue
        if word == "(":
            end = words.index(")", index)
            shapes.append((layer, f"{layer} " + " ".join(words[index + 1:end])))
            index = end + 1
            continue
        if word == "RECT":
            end = words.index(")", words.index(")", index) + 1)
            shapes.append((layer, f"{layer} RECT " + " ".join(words[index + 1:end + 1])))
            index = end + 1
            continue
        if word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
            continue
        if word in ("VIRTUAL", "TAPER"):
            index += 1
            continue
        if word not in via_layers:
            raise CheckError(f"cannot parse {word} in the routing of a net")
        where = shapes[-1][1] if shapes else ""
        for cut in via_layers[word]:
            shapes.append((cut, f"{word} at {where}"))
        index += 1
    return shapes


def read_via_layers(lef_paths, def_vias):
    layers = {}
    for path in lef_paths:
        name = None
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        for line in lines:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                layers[name] = []
            elif name and words[:1] == ["LAYER"]:
                layers[name].append(words[1].rstrip(";"))
            elif name and words == ["END", name]:
                name = None
    for name, words in def_vias.items():
        found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", " ".join(words))
        if found:
            layers[name] = list(found[0])
        else:
            layers[name] = [words[index + 1] for index, word in enumerate(words) if word == "RECT"]
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF with the vias")
    parser.add_argument("--layers-out", help="file to write the changed masks to")
    parser.add_argument("--frozen", help="sign-off configuration whose [frozen] layers must be unchanged")
    args = parser.parse_args()

    failures = []
    try:
        start = sections(args.start)
        final = sections(args.final)
        via_layers = read_via_layers(args.lef, {**start["VIAS"], **final["VIAS"]})
    except CheckError as error:
        print(f"metal: FAIL {error}")
        return 1

    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before, after = start[name], final[name]
        differ = sorted(key for key in set(before) | set(after) if before.get(key) != after.get(key))
        print(f"metal: {name.lower()}: {len(before)} in the start, {len(differ)} differ")
        if differ:
            failures.append(f"{len(differ)} {name.lower()} differ, such as {differ[0]}")

    touched = []
    moved = []
    masks = collections.Counter()
    before, after = start["NETS"], final["NETS"]
    for net in sorted(set(before) | set(after)):
        old_pins, old_route = connections(before.get(net, []))
        new_pins, new_route = connections(after.get(net, []))
        if old_pins == new_pins and old_route == new_route:
            continue
        try:
            old_shapes = collections.Counter(segments(old_route, via_layers))
            new_shapes = collections.Counter(segments(new_route, via_layers))
        except CheckError as error:
            print(f"metal: FAIL net {net}: {error}")
            return 1
        changed = (old_shapes - new_shapes) + (new_shapes - old_shapes)
        for layer, _ in changed:
            masks[layer] += 1
        if old_pins == new_pins:
            moved.append(net)
        else:
            touched.append(net)
    print(f"metal: nets: {len(before)} in the start, {len(touched)} with changed pins rerouted, "
          f"{len(moved)} held nets with changed wiring")
    if moved:
        failures.append(f"{len(moved)} nets whose pins did not change were routed again, such as {moved[0]}")
    layers = sorted(masks)
    print("metal: masks changed: " + (", ".join(f"{layer} ({masks[layer]} shapes)" for layer in layers)
                                      or "none"))
    if args.frozen:
        try:
            with open(args.frozen, "rb") as file:
                held = tomllib.load(file).get("frozen", {}).get("layers")
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"metal: FAIL cannot read {args.frozen}: {error}")
            return 1
        if not held:
            print(f"metal: FAIL {args.frozen} has no [frozen] layers")
            return 1
        broken = sorted(set(held) & set(layers))
        print(f"metal: {len(held)} masks held by {args.frozen}, {len(broken)} of them changed")
        if broken:
            failures.append(f"held masks changed: {', '.join(broken)}")
        known = {layer for names in via_layers.values() for layer in names}
        unknown = sorted(set(held) - known)
        if unknown:
            failures.append(f"held masks that the technology does not name: {', '.join(unknown)}")
    if args.layers_out:
        with open(args.layers_out, "w") as out:
            out.writelines(f"{layer}\n" for layer in layers)

    for failure in failures:
        print(f"metal: FAIL {failure}")
    if failures:
        return 1
    print("metal: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
