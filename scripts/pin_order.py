#!/usr/bin/env python3
"""Pin order table of slx_top, written as reStructuredText from the routed DEF."""

import argparse
import re
import sys
import textwrap
from fractions import Fraction


class DefError(Exception):
    pass


# Order rule of flow/pins.tcl
# Keep this table in step with the groups in flow/pins.tcl. The generator
# compares it with the DEF and stops on the first difference.
def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


RULE = [
    ("west", "test", ["test_mode", "scan_en"] + bus("scan_in", 16)),
    ("west", "core clock and reset", ["clk_core", "rst_core_n"]),
    ("west", "input stream", ["s_axis_tvalid", "s_axis_tready", "s_axis_tlast"]
     + bus("s_axis_tuser", 3) + bus("s_axis_tdata", 64)),
    ("east", "pose record", ["pose_valid", "pose_ready"] + bus("pose_data", 64)),
    ("east", "display clock and reset", ["clk_disp", "rst_disp_n"]),
    ("east", "output stream", ["m_axis_tvalid", "m_axis_tready", "m_axis_tlast"]
     + bus("m_axis_tuser", 2) + bus("m_axis_tdata", 64)),
    ("east", "scan outputs", bus("scan_out", 16)),
]

RULE_TEXT = """\
The floorplan's pin script (flow/pins.tcl) places every signal pin on the
west or east edge, on M4, in the interface groups below. Each edge lists its
groups from north to south, and bus bits run least significant first. The
pins of one edge are spread at an even pitch over the longest stretch of that
edge that no macro within a pin channel width (10 um) of the edge blocks, less
the 2 um macro keep-out, and a gap of four pitches separates two groups. Each
pin is one M4 track wide (0.024 um) and four track pitches long (0.192 um),
and touches the die edge."""

SUPPLY_TEXT = """\
VDD and VSS are the M7 straps of the power grid (flow/pdn.tcl), which run
from south to north over the core. They are listed from west to east."""

EDGES = ["west", "east", "north", "south"]
SUPPLY_USES = {"POWER", "GROUND"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"FIXED", "PLACED", "COVER"}


# DEF reading
def tokens_of(line):
    line = re.sub(r"(^|\s)#.*", "", line)
    return line.replace("(", " ( ").replace(")", " ) ").split()


def read_def(path):
    """Return units, die rectangle, design name, declared pin count and pin statements."""
    header = {}
    current = None
    declared = None
    statements = []
    pending = []
    in_pins = False
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = tokens_of(line)
            if in_pins:
                if words[:2] == ["END", "PINS"]:
                    if pending:
                        raise DefError(f"{path}:{number}: pin statement not closed by ';'")
                    break
                for word in words:
                    if word == ";":
                        statements.append(pending)
                        pending = []
                    else:
                        pending.append(word)
                continue
            if current is None and words and words[0] in ("DESIGN", "UNITS", "DIEAREA"):
                current = words[0]
                header[current] = []
            if current is not None:
                header[current] += words
                if ";" in words:
                    current = None
                continue
            if words[:1] == ["PINS"]:
                if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise DefError(f"{path}:{number}: cannot read the PINS header")
                declared = int(words[1])
                in_pins = True
            elif words[:2] == ["END", "DESIGN"]:
                break
        else:
            if in_pins:
                raise DefError(f"{path}: the PINS section has no END PINS")

    if declared is None:
        raise DefError(f"{path}: no PINS section")
    return read_header(path, header) + (declared, statements)


def read_header(path, header):
    units = header.get("UNITS", [])
    if units[1:3] != ["DISTANCE", "MICRONS"] or len(units) < 4 or not units[3].isdigit():
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS before the PINS section")
    if "DIEAREA" not in header:
        raise DefError(f"{path}: no DIEAREA before the PINS section")
    points = read_points(header["DIEAREA"][1:header["DIEAREA"].index(";")], path, "DIEAREA")
    if len(points) != 2:
        raise DefError(f"{path}: DIEAREA is not a rectangle, so its edges are not defined")
    design = header.get("DESIGN", ["DESIGN", "(unnamed)"])[1]
    return int(units[3]), box(points), design


def read_points(words, path, where):
    points = []
    index = 0
    while index < len(words):
        if words[index] != "(" or index + 3 >= len(words) or words[index + 3] != ")":
            raise DefError(f"{path}: {where}: cannot read a point at '{' '.join(words[index:index + 4])}'")
        try:
            points.append((int(words[index + 1]), int(words[index + 2])))
        except ValueError:
            raise DefError(f"{path}: {where}: point '{' '.join(words[index:index + 4])}' is not in integers")
        index += 4
    return points


def box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


# Pin statements
def split_options(words):
    """Split '- name + A ... + B ...' into the name and its options."""
    if len(words) < 2 or words[0] != "-":
        raise DefError(f"cannot read pin statement '{' '.join(words[:6])}'")
    options = []
    for word in words[2:]:
        if word == "+":
            options.append([])
        elif not options:
            raise DefError(f"pin {words[1]}: cannot read '{word}' before the first '+'")
        else:
            options[-1].append(word)
    return words[1].replace("\\", ""), options


def shape_layer(name, keyword, words):
    """Layer name of a LAYER or POLYGON option, and the words after its modifiers."""
    if not words or words[0] == "(":
        raise DefError(f"pin {name}: {keyword} has no layer name")
    layer = words[0]
    rest = words[1:]
    while rest and rest[0] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
        rest = rest[2:]
    return layer, rest


def transform(rect, origin, orient):
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        turned = {
            "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x),
        }[orient]
        corners.append((turned[0] + origin[0], turned[1] + origin[1]))
    return box(corners)


def read_pin(words):
    name, options = split_options(words)
    pin = {"name": name, "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    for option in options:
        if not option:
            raise DefError(f"pin {name}: empty option after '+'")
        keyword, args = option[0], option[1:]
        if keyword in ("NET", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "NETEXPR", "SPECIAL") \
                or keyword.startswith("ANTENNA"):
            continue
        if keyword == "DIRECTION":
            pin["direction"] = args[0] if args else None
        elif keyword == "USE":
            pin["use"] = args[0] if args else None
        elif keyword == "PORT":
            port = {"shapes": [], "placement": None}
            pin["ports"].append(port)
        elif keyword in ("LAYER", "POLYGON", "VIA"):
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if keyword == "VIA":
                raise DefError(f"pin {name}: VIA shapes are not read, so its layer is unknown")
            layer, rest = shape_layer(name, keyword, args)
            points = read_points(rest, "DEF", f"pin {name} {keyword} {layer}")
            if (keyword == "LAYER" and len(points) != 2) or (keyword == "POLYGON" and len(points) < 3):
                raise DefError(f"pin {name}: {keyword} {layer} has {len(points)} points")
            port["shapes"].append((layer, box(points)))
        elif keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "placement": None}
                pin["ports"].append(port)
            if len(args) != 5 or args[4] not in ORIENTS:
                raise DefError(f"pin {name}: cannot read placement '{' '.join(option)}'")
            origin = read_points(args[:4], "DEF", f"pin {name} {keyword}")[0]
            port["placement"] = (origin, args[4])
        else:
            raise DefError(f"pin {name}: unknown option '{keyword}'")

    if pin["direction"] is None:
        raise DefError(f"pin {name} has no direction")
    if not pin["ports"] or not all(port["shapes"] for port in pin["ports"]):
        raise DefError(f"pin {name} has no layer (no LAYER or POLYGON shape)")
    for port in pin["ports"]:
        if port["placement"] is None:
            raise DefError(f"pin {name} has no placement (no FIXED, PLACED or COVER)")
        origin, orient = port["placement"]
        port["shapes"] = [(layer, transform(rect, origin, orient)) for layer, rect in port["shapes"]]
    return pin


def edge_of(name, rect, die):
    touched = [edge for edge, hit in (
        ("west", rect[0] <= die[0]), ("east", rect[2] >= die[2]),
        ("south", rect[1] <= die[1]), ("north", rect[3] >= die[3])) if hit]
    if len(touched) != 1:
        where = "no die edge" if not touched else "the edges " + " and ".join(touched)
        raise DefError(f"pin {name} touches {where}, so it has no place in the edge order")
    return touched[0]


# Table rows
def collect(pins, die):
    edges = {edge: [] for edge in EDGES}
    supply = []
    for pin in pins:
        direction = pin["direction"].lower()
        for port in pin["ports"]:
            if pin["use"] in SUPPLY_USES:
                for layer, rect in port["shapes"]:
                    supply.append({"name": pin["name"], "direction": direction,
                                   "use": pin["use"].lower(), "layer": layer, "rect": rect})
                continue
            rect = box([point for _, shape in port["shapes"] for point in (shape[:2], shape[2:])])
            layers = "/".join(sorted({layer for layer, _ in port["shapes"]}))
            edge = edge_of(pin["name"], rect, die)
            edges[edge].append({"name": pin["name"], "direction": direction,
                                "layer": layers, "rect": rect, "edge": edge})
    for edge, rows in edges.items():
        if edge in ("west", "east"):
            rows.sort(key=lambda row: (-(row["rect"][1] + row["rect"][3]), row["name"]))
        else:
            rows.sort(key=lambda row: (row["rect"][0] + row["rect"][2], row["name"]))
    supply.sort(key=lambda row: (row["rect"][0] + row["rect"][2], row["name"]))
    return edges, supply


def apply_rule(edges):
    """Name the group of every pin, and stop where the DEF leaves the rule."""
    for edge in EDGES:
        expected = [(group, pin) for rule_edge, group, names in RULE if rule_edge == edge for pin in names]
        rows = edges[edge]
        for position, row in enumerate(rows):
            if position >= len(expected) or row["name"] != expected[position][1]:
                want = expected[position][1] if position < len(expected) else "no further pin"
                raise DefError(f"pin {position + 1} from the {'north' if edge in ('west', 'east') else 'west'} "
                               f"on the {edge} edge is {row['name']}, where the order rule has {want}. "
                               "Bring RULE in scripts/pin_order.py in step with flow/pins.tcl")
            row["group"] = expected[position][0]
        if len(rows) < len(expected):
            raise DefError(f"the {edge} edge has {len(rows)} pins, and the order rule lists {len(expected)} "
                           f"(first missing: {expected[len(rows)][1]})")


# Output
def ranges(names):
    """Shorten runs of bus bits, as in scan_in[0] to scan_in[15]."""
    runs = []
    index = 0
    while index < len(names):
        end = index
        match = re.match(r"(.*)\[(\d+)\]$", names[index])
        while match and end + 1 < len(names) and \
                names[end + 1] == f"{match.group(1)}[{int(match.group(2)) + end + 1 - index}]":
            end += 1
        runs.append(names[index] if end == index else f"{names[index]} to {names[end]}")
        index = end + 1
    return ", ".join(runs)


def micron(value, units, digits):
    return f"{float(Fraction(value, units)):.{digits}f}"


def digits_for(units):
    for digits in range(7):
        if 10 ** digits % units == 0:
            return digits
    return 6


def write_table(out, header, widths, rows):
    out.append(".. csv-table::")
    out.append("   :header: " + ", ".join(f'"{title}"' for title in header))
    out.append("   :widths: " + ", ".join(str(width) for width in widths))
    out.append("")
    for row in rows:
        out.append("   " + ", ".join(f'"{cell}"' for cell in row))
    out.append("")


def render(units, die, design, edges, supply):
    digits = max(3, digits_for(units))
    um = lambda value: micron(value, units, digits)
    rect_text = lambda rect: f"({um(rect[0])}, {um(rect[1])}) to ({um(rect[2])}, {um(rect[3])})"
    signal_count = sum(len(rows) for rows in edges.values())

    out = [
        ".. Generated by scripts/pin_order.py from the routed DEF (make pin-order).",
        "   Do not edit by hand.",
        "",
        f"Pin order of {design}",
        "=" * len(f"Pin order of {design}"),
        "",
        "This table is generated by scripts/pin_order.py from the routed DEF and must",
        "not be edited by hand. ``make pin-order`` writes it again, and",
        "``make check-pin-order`` fails when it differs from a fresh one.",
        "",
    ]
    out += textwrap.wrap(
        f"The die spans ({um(die[0])}, {um(die[1])}) to ({um(die[2])}, {um(die[3])}) um. "
        f"It has {signal_count} signal pins and {len(supply)} supply straps. Positions are "
        "in um, from the die's south-west corner. The centre is the pin's position along "
        "its edge (y on the west and east edges, x on the north and south edges).", 78)
    out += [
        "",
        "Order rule",
        "----------",
        "",
        RULE_TEXT,
        "",
    ]
    rule_rows = [(edge, group, ranges(names)) for edge, group, names in RULE]
    write_table(out, ["edge", "group", "pins, north to south"], [8, 22, 70], rule_rows)

    empty = [edge for edge in EDGES if not edges[edge]]
    for edge in EDGES:
        rows = edges[edge]
        if not rows:
            continue
        title = f"{edge.capitalize()} edge"
        along = (lambda row: row["rect"][1] + row["rect"][3]) if edge in ("west", "east") \
            else (lambda row: row["rect"][0] + row["rect"][2])
        centres = [Fraction(along(row), 2) for row in rows]
        steps = sorted(abs(first - second) for first, second in zip(centres, centres[1:]))
        direction = "north to south" if edge in ("west", "east") else "west to east"
        out += [title, "-" * len(title), ""]
        sentence = f"{len(rows)} pins, listed from {direction}."
        if steps:
            sentence += (f" Neighbouring centres lie {um(steps[0])} um apart at the least"
                         f" and {um(steps[-1])} um at the most.")
        out += textwrap.wrap(sentence, 78) + [""]
        table = []
        for position, (row, centre) in enumerate(zip(rows, centres), 1):
            table.append((position, row["name"], row["direction"], row["group"], row["layer"],
                          micron(centre.numerator, centre.denominator * units, digits),
                          rect_text(row["rect"])))
        write_table(out, ["#", "pin", "direction", "group", "layer", "centre (um)", "rectangle (um)"],
                    [5, 18, 10, 18, 7, 12, 30], table)
    if empty:
        out += [f"No pin lies on the {' or '.join(empty)} edge.", ""]

    if supply:
        out += ["Supply pins", "-----------", "", SUPPLY_TEXT, ""]
        table = []
        for position, row in enumerate(supply, 1):
            centre = Fraction(row["rect"][0] + row["rect"][2], 2)
            table.append((position, row["name"], row["direction"], row["use"], row["layer"],
                          micron(centre.numerator, centre.denominator * units, digits),
                          rect_text(row["rect"])))
        write_table(out, ["#", "pin", "direction", "use", "layer", "x centre (um)", "rectangle (um)"],
                    [5, 8, 10, 8, 7, 12, 30], table)
    return "\n".join(out).rstrip("\n") + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--out", required=True, help="reStructuredText file to write")
    args = parser.parse_args()
    try:
        units, die, design, declared, statements = read_def(args.def_file)
        pins = [read_pin(words) for words in statements]
        if len(pins) != declared:
            raise DefError(f"PINS declares {declared} pins and holds {len(pins)}")
        if not pins:
            raise DefError("PINS section holds no pin")
        names = [pin["name"] for pin in pins]
        if len(set(names)) != len(names):
            raise DefError("a pin name appears twice in the PINS section")
        edges, supply = collect(pins, die)
        apply_rule(edges)
        text = render(units, die, design, edges, supply)
    except DefError as error:
        print(f"pin_order: FAIL {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"pin_order: {sum(len(rows) for rows in edges.values())} signal pins and "
          f"{len(supply)} supply straps written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
