#!/usr/bin/env python3
"""Read-back of the hand-off views."""

import argparse
import math
import re
import sys

ROUTING_LAYERS = [f"M{index}" for index in range(1, 8)]


def fail(message):
    print(f"views: FAIL {message}")
    return 1


# Netlist ports
def netlist_ports(path, top):
    """{name: (direction, width)} of the top module's ports."""
    text = open(path).read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"no module {top} in {path}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", module.group(1), re.M):
        width = abs(int(high) - int(low)) + 1 if high else 0
        if high and min(int(high), int(low)) != 0:
            raise ValueError(f"bus {names} of {path} does not start at bit 0")
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    if not ports:
        raise ValueError(f"no ports in module {top} of {path}")
    return ports


def group_bits(pins):
    """{name: (direction, width)} from bit-level pins, where a bus has width > 0."""
    buses = {}
    ports = {}
    for name, direction in pins.items():
        bit = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if bit:
            buses.setdefault(bit.group(1), {})[int(bit.group(2))] = direction
        else:
            ports[name] = (direction, 0)
    for name, bits in buses.items():
        directions = set(bits.values())
        if sorted(bits) != list(range(len(bits))):
            directions.add("gapped")
        ports[name] = ("/".join(sorted(directions)), len(bits))
    return ports


# LEF abstract
def lef_view(path, top):
    """Signal pins as {name: (direction, width)}, supply uses and blocked layers."""
    text = open(path).read()
    macro = re.search(r"^MACRO\s+" + re.escape(top) + r"\s*$(.*?)^END\s+" + re.escape(top) + r"\s*$",
                      text, re.S | re.M)
    if not macro:
        raise ValueError(f"no macro {top} in {path}")
    body = macro.group(1)
    pins = {}
    supplies = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        use = use.group(1) if use else "SIGNAL"
        if use in ("POWER", "GROUND"):
            supplies[name] = use
            continue
        pins[name] = direction.group(1).lower() if direction else "none"
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M)
    layers = set(re.findall(r"LAYER\s+(\S+)", obstruction.group(1))) if obstruction else set()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"macro {top} of {path} has no size")
    return group_bits(pins), supplies, layers, (float(size.group(1)), float(size.group(2)))


# GDS
def gds_outline(path, top):
    """Width and height of the only top cell, which must be named as the block."""
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    names = [cell.name for cell in layout.top_cells()]
    if names != [top]:
        raise ValueError(f"{path} has the top cells {names}, not {top} alone")
    box = layout.top_cell().dbbox()
    return (box.left, box.bottom, box.right, box.top)


# Liberty
def liberty_groups(text):
    """Nested groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            word = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                attributes[word] = value
                position += 2
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, arguments[0] if arguments else ""))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
            else:
                raise ValueError(f"unexpected {tokens[position]!r} after {word}")
        raise ValueError("unbalanced braces")

    libraries = []
    while position < len(tokens):
        kind = tokens[position]
        if tokens[position + 1] != "(":
            raise ValueError(f"unexpected {tokens[position + 1]!r} at the top level")
        end = tokens.index(")", position)
        name = tokens[position + 2].strip('"')
        position = end + 2
        libraries.append(group(kind, name))
    return libraries


def liberty_view(path, top):
    """Pins of the cell as {name: (direction, width)}, and the related pins of its arcs."""
    libraries = liberty_groups(open(path).read())
    if len(libraries) != 1 or libraries[0][0] != "library":
        raise ValueError(f"{path} holds no single library")
    _, _, _, children = libraries[0]
    types = {name: attributes for kind, name, attributes, _ in children if kind == "type"}
    cells = [child for child in children if child[0] == "cell" and child[1] == top]
    if len(cells) != 1:
        raise ValueError(f"no cell {top} in {path}")
    ports = {}
    related = set()
    arcs = 0
    for kind, name, attributes, members in cells[0][3]:
        if kind == "pin":
            ports[name] = (attributes.get("direction", "none"), 0)
            pins = [(name, members)]
        elif kind == "bus":
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise ValueError(f"bus {name} of {path} has no type")
            width = int(bus_type["bit_width"])
            low = min(int(bus_type["bit_from"]), int(bus_type["bit_to"]))
            bits = {member[1] for member in members if member[0] == "pin"}
            if low != 0 or bits != {f"{name}[{index}]" for index in range(width)}:
                width = -len(bits)
            ports[name] = (attributes.get("direction", "none"), width)
            pins = [(member[1], member[3]) for member in members if member[0] == "pin"]
        else:
            continue
        for _, groups in pins:
            for timing in (group for group in groups if group[0] == "timing"):
                if "related_pin" in timing[2]:
                    related.add(timing[2]["related_pin"])
                arcs += 1
    return ports, related, arcs


def compare_ports(reference, other, label):
    failures = 0
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            failures += fail(f"{label}: port {name} missing")
        elif name not in reference:
            failures += fail(f"{label}: port {name} not in the netlist")
        elif reference[name] != other[name]:
            failures += fail(f"{label}: port {name} is {other[name][0]} of width {other[name][1]}, "
                             f"the netlist's {reference[name][0]} of width {reference[name][1]}")
    return failures


def check_pins(arguments):
    try:
        netlist = netlist_ports(arguments.netlist, arguments.top)
        lef, supplies, layers, size = lef_view(arguments.lef, arguments.top)
        outline = gds_outline(arguments.gds, arguments.top) if arguments.gds else None
        libraries = {path: liberty_view(path, arguments.top) for path in arguments.liberty}
    except (OSError, ValueError, IndexError) as error:
        return fail(f"cannot read the views: {error}")

    bits = sum(max(width, 1) for _, width in netlist.values())
    buses = sum(1 for _, width in netlist.values() if width)
    print(f"views: netlist {arguments.netlist}: {len(netlist)} ports, {buses} of them buses, {bits} bits")
    failures = compare_ports(netlist, lef, f"LEF {arguments.lef}")
    if sorted(supplies.values()) != ["GROUND", "POWER"]:
        failures += fail(f"LEF {arguments.lef}: supply pins {supplies}, not one power and one ground")
    missing = [layer for layer in ROUTING_LAYERS if layer not in layers]
    if missing:
        failures += fail(f"LEF {arguments.lef}: no obstruction on {' '.join(missing)}")
    print(f"views: LEF: {len(lef)} signal ports, supplies {' '.join(sorted(supplies))}, "
          f"obstructions on {' '.join(layer for layer in ROUTING_LAYERS if layer in layers)}")
    if outline is not None:
        if any(abs(got - want) > 0.001 for got, want in zip(outline, (0.0, 0.0) + size)):
            failures += fail(f"GDS {arguments.gds}: outline {outline}, the LEF's size {size}")
        print(f"views: GDS {arguments.gds}: top cell {arguments.top}, {outline[2]:.3f} by {outline[3]:.3f} um")
    clocks = {name for name, (direction, width) in netlist.items() if direction == "input" and not width}
    for path, (ports, related, arcs) in libraries.items():
        failures += compare_ports(netlist, ports, f"Liberty {path}")
        strangers = sorted(related - clocks)
        if strangers:
            failures += fail(f"Liberty {path}: arcs related to {' '.join(strangers)}, not an input port")
        if not arcs:
            failures += fail(f"Liberty {path}: no timing arcs")
        print(f"views: Liberty {path}: {len(ports)} ports, {arcs} arcs, related to {' '.join(sorted(related))}")
    return failures


# Wrapper for the model
def write_wrapper(arguments):
    ports = netlist_ports(arguments.netlist, arguments.top)
    lines = [f"// Written by scripts/check_views.py from {arguments.netlist}",
             f"module {arguments.wrapper} ({', '.join(ports)});"]
    for name, (direction, width) in ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {arguments.top} u_block (\n{connections}\n  );", "endmodule", ""]
    open(arguments.out, "w").write("\n".join(lines))
    return 0


# Port slacks
def read_slacks(path):
    with open(path) as file:
        header = file.readline().split()
        if header != ["port", "direction", "setup", "hold"]:
            raise ValueError(f"{path} has no slack table")
        slacks = {}
        for line in file:
            name, direction, setup, hold = line.split("\t")
            slacks[name] = (direction, float(setup), float(hold))
    if not slacks:
        raise ValueError(f"{path} lists no ports")
    return slacks


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def compare_slacks(arguments):
    """Fails where the other slack is larger by more than --above or smaller by more than --below."""
    try:
        reference = read_slacks(arguments.reference)
        other = read_slacks(arguments.other)
    except (OSError, ValueError) as error:
        return fail(f"cannot read the slacks: {error}")
    failures = 0
    compared = 0
    worst = {}
    groups = {}
    for name in sorted(set(reference) | set(other)):
        if name not in reference or name not in other:
            failures += fail(f"{arguments.label}: port {name} is in one table only")
            continue
        for index, check in ((1, "setup"), (2, "hold")):
            first, second = reference[name][index], other[name][index]
            if math.isinf(first) or math.isinf(second):
                if first != second:
                    failures += fail(f"{arguments.label}: {check} at {name} is {second:.1f} ps, "
                                     f"against {first:.1f}")
                continue
            compared += 1
            difference = second - first
            key = (port_group(name), reference[name][0], check)
            low, high = groups.get(key, (difference, difference))
            groups[key] = (min(low, difference), max(high, difference))
            if difference > worst.get(check, ("", -math.inf))[1]:
                worst[check] = (name, difference)
            if difference > arguments.above:
                side = "optimistic"
            elif -difference > arguments.below:
                side = "pessimistic"
            else:
                continue
            failures += 1
            if failures <= 10:
                fail(f"{arguments.label}: {check} slack at {name} is {second:.2f} ps, "
                     f"against {first:.2f} ({difference:+.2f}, {side})")
    summary = ", ".join(f"{check} {name} {difference:+.2f} ps" for check, (name, difference) in sorted(worst.items()))
    print(f"views: {arguments.label}: {compared} slacks compared, largest excess {summary or 'none'}")
    if failures > 10:
        fail(f"{arguments.label}: {failures} ports or slacks off, the first 10 listed")
    if not compared:
        failures += fail(f"{arguments.label}: no slack compared")
    if arguments.groups:
        with open(arguments.groups, "w") as file:
            file.write("group\tdirection\tcheck\tlowest\thighest\n")
            for (group, direction, check), (low, high) in sorted(groups.items()):
                file.write(f"{group}\t{direction}\t{check}\t{low:+.2f}\t{high:+.2f}\n")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    pins = commands.add_parser("pins")
    pins.add_argument("--netlist", required=True)
    pins.add_argument("--lef", required=True)
    pins.add_argument("--liberty", nargs="+", required=True)
    pins.add_argument("--gds")
    pins.add_argument("--top", default="slx_top")
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--out", required=True)
    wrapper.add_argument("--top", default="slx_top")
    wrapper.add_argument("--wrapper", default="slx_view")
    slacks = commands.add_parser("slacks")
    slacks.add_argument("--reference", required=True)
    slacks.add_argument("--other", required=True)
    slacks.add_argument("--label", required=True)
    slacks.add_argument("--above", type=float, required=True)
    slacks.add_argument("--below", type=float, required=True)
    slacks.add_argument("--groups")
    arguments = parser.parse_args()
    if arguments.command == "pins":
        return 1 if check_pins(arguments) else 0
    if arguments.command == "wrapper":
        return write_wrapper(arguments)
    return 1 if compare_slacks(arguments) else 0


if __name__ == "__main__":
    sys.exit(main())
