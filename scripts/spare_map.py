#!/usr/bin/env python3
"""Metal-only mapping of a functional patch onto free spare cells.

The patch of scripts/eco_patch.py is taken apart: its logic cells are mapped
again onto the spare mix alone by the --remap command (timing-driven
synthesis with the arrivals of the cone's inputs on the routed database as
port delays, or a copy of a cone mapped by hand), the mapped cone is proved
equal to the patch's by a SAT miter in Yosys, under the relations that the
routed netlist holds among the cone's inputs, and each gate goes to the
nearest free spare of its kind. Each new register takes a free spare flop
whose clock net comes from the same clock gate as the register that the
patch chose for it.
No cell is added, removed or moved: the result is an edit script of
connections only, with the spares' table for the run record.
"""

import argparse
import collections
import gzip
import math
import re
import subprocess
import sys
from pathlib import Path

from eco_netlist import Graph, Netlist, read_functions
from spare_plan import FLOP, MIX, read_components, tcl_name

SPARE = re.compile(r"^spare_(\w+?)_(inv\d|nand\d|nor\d|aoi22|oai22|and2|or2|buf|flop\d|tie)$")
CLOCK_PASS = re.compile(r"^(BUF|CKBUF|HB|INV|CKINV)")


def tcl_words(text):
    """Words of a Tcl command line, braces taken off and brackets unescaped."""
    words = []
    depth = 0
    word = ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return [w.replace("\\[", "[").replace("\\]", "]") for w in words]


def pin_pairs(text):
    words = tcl_words(text)
    return dict(zip(words[0::2], words[1::2]))


def read_patch(path):
    cells = {}
    registers = {}
    chains = {}
    reconnects = []
    removes = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        command, rest = line.split(None, 1)
        words = tcl_words(rest)
        if command == "eco_cell":
            cells[words[0]] = (words[1], pin_pairs(words[2]))
        elif command == "eco_register":
            registers[words[0]] = (words[1], pin_pairs(words[2]))
        elif command == "eco_chain":
            chains[words[0]] = (words[1], words[2])
        elif command == "eco_reconnect":
            reconnects.append((words[0], words[1], words[2]))
        elif command == "eco_remove":
            removes.append(words[0])
        else:
            sys.exit(f"spare_map: unknown command {command} in {path}")
    return cells, registers, chains, reconnects, removes


def clock_root(graph, net):
    """The clock gate output or port behind a leaf net, through buffers and inverters."""
    inversions = 0
    for _ in range(64):
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port":
            return (net, inversions)
        cell, pins = graph.netlist.instances[driver[0]]
        if not CLOCK_PASS.match(cell):
            return (net, inversions)
        if cell.startswith(("INV", "CKINV")):
            inversions += 1
        net = graph.netlist.resolve(pins["A"])
    sys.exit(f"spare_map: no clock root behind {net}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--patch", required=True, help="edit script of scripts/eco_patch.py")
    parser.add_argument("--routed", required=True, help="netlist of the routed database with its spares")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--work", required=True, help="folder for the mapping and its proof")
    parser.add_argument("--edits", required=True, help="edit script of connections to write")
    parser.add_argument("--report", required=True, help="table of the spares used and left free")
    parser.add_argument("--reach", type=float, default=30.0, help="radius in um of the spares counted as nearby")
    parser.add_argument("--list-inputs", help="write the cone's input nets to this file and stop")
    parser.add_argument("--arrivals", help="arrivals of the cone's inputs and required times of its endpoints")
    parser.add_argument("--remap", help="mapping command, with {lib}, {sdc}, {out} and {src}")
    parser.add_argument("--period-ps", type=float, default=1000.0)
    parser.add_argument("--margin-ps", type=float, default=30.0,
                        help="time the mapping must leave at the endpoints for the wires between spares")
    parser.add_argument("--level-ps", type=float, default=45.0, help="delay of a spare gate, for the order of assignment")
    parser.add_argument("--buffer-um", type=float, default=15.0,
                        help="wire per unit of drive from a routed driver to its patch loads beyond which they get a spare buffer")
    parser.add_argument("--late-ps", type=float, default=150.0,
                        help="inputs this close to the latest arrival count as late")
    parser.add_argument("--buffer-reach-um", type=float, default=20.0,
                        help="farthest a spare buffer may stand from the driver it relieves")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    cells, registers, chains, reconnects, removes = read_patch(args.patch)
    if not cells and not registers:
        sys.exit("spare_map: the patch is empty")
    functions = read_functions(args.liberty)
    routed = Netlist(args.routed)
    graph = Graph(routed, functions)
    places = read_components(args.def_file)

    # Taps
    # A patch input that a register drives, and that also drives a
    # non-inverting buffer, is read at a buffer's output instead: the same
    # value, from a stronger driver, so that the patch's wire does not load the
    # register's own net. A register's output starts the cycle, so the buffer's
    # delay falls where there is time. Of several buffers the one whose net
    # already comes nearest to the reconnected pins is taken. The arrivals are
    # measured on the nets taken.
    def drive_of(cell):
        strength = re.search(r"x(\d+)(?:p\d+)?[a-z]*_ASAP7", cell)
        return int(strength.group(1)) if strength else 1

    def net_points(net):
        points = []
        driver = graph.driver.get(net)
        if driver and driver[0] != "port":
            points.append(places[driver[0]][1:])
        points += [places[name][1:] for name, _ in graph.loads.get(net, []) if name != "port" and name in places]
        return points

    reconnect_points = [places[instance][1:] for instance, _, _ in reconnects if instance in places]
    taps = {}
    inputs_read = {net for _, (_, pins) in cells.items() for pin, net in pins.items()}
    for net in sorted(inputs_read):
        resolved = routed.resolve(net)
        driver = graph.driver.get(resolved)
        if not driver or driver[0] == "port" or not reconnect_points:
            continue
        own = routed.instances[driver[0]][0]
        if not own.startswith(("DFF", "SDF")) or drive_of(own) > 2:
            continue
        buffers = []
        for name, pin in graph.loads.get(resolved, []):
            if name == "port":
                continue
            cell, pins = routed.instances[name]
            if functions.get(cell) == {"Y": "A"} and pin == "A" and drive_of(cell) > drive_of(own):
                output = routed.resolve(pins["Y"])
                near = min(math.dist(point, anchor) for point in net_points(output) for anchor in reconnect_points)
                buffers.append((near, -drive_of(cell), output, name))
        if buffers:
            _, _, output, name = min(buffers)
            taps[net] = output
            print(f"spare_map: the patch reads {net} at {output}, the output of {name}")
    for name, (cell, pins) in cells.items():
        for pin, net in list(pins.items()):
            if net in taps:
                pins[pin] = taps[net]

    # Free spares: every input on its group's tie net, and no load
    spares = collections.defaultdict(list)
    for name, (cell, pins) in routed.instances.items():
        match = SPARE.match(name)
        if not match or match.group(2) == "tie":
            continue
        group = match.group(1)
        tie = routed.resolve(f"spare_{group}_low")
        outputs = graph.output_pins(cell, pins)
        inputs = [routed.resolve(net) for pin, net in pins.items() if pin not in outputs]
        if cell == FLOP:
            free = routed.resolve(pins.get("D", "")) == tie
        else:
            free = all(net == tie for net in inputs) and not any(pin in pins for pin in outputs)
        if free:
            spares[cell].append(name)
    if not spares:
        sys.exit("spare_map: no free spare in the routed netlist")

    # Cone of the patch's logic cells
    driven = {}
    read = collections.defaultdict(list)
    for name, (cell, pins) in cells.items():
        outputs = set(functions[cell])
        for pin, net in pins.items():
            if pin in outputs:
                driven[net] = name
            else:
                read[net].append(name)
    outside_reads = set()
    for name, (cell, pins) in registers.items():
        outside_reads.add(pins["D"])
    for _, _, net in reconnects:
        outside_reads.add(net)
    # Ports are numbered by the patch's own names, taps or not
    untapped = {tap: net for net, tap in taps.items()}
    cone_inputs = sorted((net for net in read if net not in driven), key=lambda net: untapped.get(net, net))
    cone_outputs = sorted(net for net in driven if net in outside_reads)
    # The new registers' outputs start a cycle and are never late
    register_outputs = {pins["QN"] for _, pins in registers.values()}
    if args.list_inputs:
        with open(args.list_inputs, "w") as out:
            out.writelines(f"net {net}\n" for net in cone_inputs if net not in register_outputs)
            out.writelines(f"pin {instance} {pin}\n" for instance, pin, _ in reconnects)
        return
    port = {}
    for index, net in enumerate(cone_inputs):
        port[net] = f"in_{index}"
    for index, net in enumerate(cone_outputs):
        port[net] = f"out_{index}"
    wires = {}

    def local(net):
        if net in port:
            return port[net]
        return wires.setdefault(net, f"w_{len(wires)}")

    lines = []
    for number, (name, (cell, pins)) in enumerate(sorted(cells.items())):
        connections = ", ".join(f".{pin}({local(net)})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell} c_{number} ({connections});")
    ports = [f"input {port[net]}" for net in cone_inputs] + [f"output {port[net]}" for net in cone_outputs]
    (work / "cone.v").write_text("module cone (" + ", ".join(ports) + ");\n"
                                 + "".join(f"  wire {wire};\n" for wire in wires.values())
                                 + "\n".join(lines) + "\nendmodule\n")

    # Mapping onto the spare mix
    # The mix is cut out of the kit's files into a run-time library of its
    # own, which the mapping reads alone.
    mix = {cell for _, cell in MIX}
    header = None
    blocks = {}
    for path in args.liberty:
        if not re.search(r"_(AO|OA|INVBUF|SIMPLE)_RVT_", path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        first = re.search(r"^\s*cell\s*\(", text, re.M)
        if header is None and first:
            header = text[:first.start()]
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
            if match.group(1) not in mix:
                continue
            depth = 0
            for end in range(match.end() - 1, len(text)):
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            blocks[match.group(1)] = text[match.start():end + 1]
    if header is None or set(blocks) != mix:
        sys.exit(f"spare_map: the spare mix {sorted(mix - set(blocks))} is in no library")
    # Each cell's area is weighed by how few of its kind are free within
    # reach of the patch, so that the mapping builds the cone from what lies
    # nearby.
    def place(name):
        cell, x, y = places[name]
        return (x, y)

    anchors = [place(instance) for instance, _, _ in reconnects]
    for net in cone_inputs:
        driver = graph.driver.get(routed.resolve(net))
        if driver and driver[0] != "port":
            anchors.append(place(driver[0]))
    center = (sum(x for x, _ in anchors) / len(anchors), sum(y for _, y in anchors) / len(anchors))
    nearby = {cell: sum(1 for name in spares[cell] if math.dist(center, place(name)) <= args.reach)
              for cell in mix}
    for cell in mix:
        weight = 1.0 + 4.0 / (nearby[cell] + 0.5)
        blocks[cell] = re.sub(r"area\s*:\s*([\d.]+)",
                              lambda match: f"area : {float(match.group(1)) * weight:.5f}", blocks[cell], count=1)
    library = work / "spare_mix.lib"
    library.write_text(header + "\n".join(blocks[cell] for cell in sorted(mix)) + "\n}\n")
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in args.liberty)

    # Timing-driven mapping of the cone, written as assignments, with the
    # inputs' arrivals on revision B and the endpoints' required time as
    # port delays against a virtual clock of one period
    arrivals = {}
    required = None
    for line in open(args.arrivals):
        kind, *words = line.split()
        if kind == "net":
            arrivals[words[0]] = float(words[1])
        elif kind == "required":
            required = min(float(words[2]), required if required is not None else float("inf"))
    missing = [net for net in cone_inputs if net not in arrivals and net not in register_outputs]
    if missing or required is None:
        sys.exit(f"spare_map: no arrival for {missing[0] if missing else 'the endpoints'}")
    assigns = []
    for name, (cell, pins) in sorted(cells.items()):
        for pin, expression in functions[cell].items():
            text = re.sub(r"\b([A-Za-z]\w*)\b", lambda match: local(pins[match.group(1)])
                          if match.group(1) in pins else match.group(0), expression)
            assigns.append(f"  assign {local(pins[pin])} = {text};")
    (work / "cone_rtl.v").write_text("module cone (" + ", ".join(ports) + ");\n"
                                     + "".join(f"  wire {wire};\n" for wire in wires.values())
                                     + "\n".join(assigns) + "\nendmodule\n")
    offset = min(arrivals.values())
    constraints = [f"create_clock -name virtual -period {args.period_ps:g}"]
    for net in cone_inputs:
        delay = arrivals.get(net, offset) - offset
        constraints.append(f"set_input_delay -clock virtual {delay:.1f} [get_ports {port[net]}]")
    for net in cone_outputs:
        constraints.append(f"set_output_delay -clock virtual {args.period_ps - (required - offset) + args.margin_ps:.1f} "
                           f"[get_ports {port[net]}]")
    (work / "cone.sdc").write_text("\n".join(constraints) + "\n")
    command = args.remap.format(lib=library, sdc=work / "cone.sdc", out=work / "mapped.v", src=work / "cone_rtl.v")
    result = subprocess.run(command, shell=True, capture_output=True, text=True)
    (work / "remap.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "mapped.v").exists():
        sys.exit(f"spare_map: the mapping failed (exit {result.returncode}), see {work}/remap.log")

    # Relations among the inputs
    # An input that the routed netlist drives through buffers and inverters
    # from the same net as another input is that input's copy or complement.
    # A mapping may rely on this, so the proof assumes these relations and no
    # others.
    def source_of(net):
        parity = False
        net = routed.resolve(net)
        for _ in range(16):
            driver = graph.driver.get(net)
            if not driver or driver[0] == "port":
                break
            cell, pins = routed.instances[driver[0]]
            function = functions.get(cell)
            if function not in ({"Y": "A"}, {"Y": "~A"}):
                break
            parity ^= function == {"Y": "~A"}
            net = routed.resolve(pins["A"])
        return net, parity

    related = {}
    first_of = {}
    for net in cone_inputs:
        if net in register_outputs:
            continue
        root, parity = source_of(net)
        if root in first_of:
            source, source_parity = first_of[root]
            related[port[net]] = (port[source], parity != source_parity)
            kind = "complement" if parity != source_parity else "copy"
            print(f"spare_map: the proof takes {port[net]} ({net}) as the {kind} of {port[source]} ({source})")
        else:
            first_of[root] = (net, parity)
    free_inputs = [port[net] for net in cone_inputs if port[net] not in related]
    outputs = [port[net] for net in cone_outputs]
    wrappers = ""
    for side in ("gold", "gate"):
        connections = [f".{name}({name})" for name in free_inputs + outputs]
        connections += [f".{name}({'~' if inverted else ''}{source})" for name, (source, inverted) in related.items()]
        wrappers += (f"module related_{side} (" + ", ".join([f"input {name}" for name in free_inputs]
                                                          + [f"output {name}" for name in outputs]) + ");\n"
                     f"  {side} inner ({', '.join(connections)});\nendmodule\n")
    (work / "related.v").write_text(wrappers)

    # Proof of the mapped cone against the patch's
    script = (f"{reads}; read_verilog {work / 'cone.v'}; rename cone gold; "
              f"read_verilog {work / 'mapped.v'}; rename cone gate; read_verilog {work / 'related.v'}; "
              f"miter -equiv -flatten -make_outputs related_gold related_gate miter; hierarchy -top miter; flatten; "
              f"sat -verify -prove trigger 0 -show-ports miter")
    result = subprocess.run([args.yosys, "-q", "-l", str(work / "proof.log"), "-p", script],
                            capture_output=True, text=True)
    proof = (work / "proof.log").read_text() if (work / "proof.log").exists() else ""
    if result.returncode != 0 or "SUCCESS!" not in proof:
        sys.exit(f"spare_map: the mapped cone is not proved equal (exit {result.returncode}), "
                 f"see {work}/proof.log")

    mapped = Netlist(str(work / "mapped.v"))
    back = {value: net for net, value in port.items()}
    new_nets = {}

    def design_net(net):
        net = mapped.resolve(net)
        if net in back:
            return back[net]
        if net in ("1'b0", "1'b1"):
            sys.exit(f"spare_map: the mapped cone has a constant {net}")
        return new_nets.setdefault(net, f"{args.prefix}_spare_net_{len(new_nets)}")

    gates = []
    for name, (cell, pins) in sorted(mapped.instances.items()):
        if cell not in mix:
            sys.exit(f"spare_map: {name} is mapped to {cell}, outside the spare mix")
        gates.append((name, cell, {pin: design_net(net) for pin, net in pins.items()}))
    needed = collections.Counter(cell for _, cell, _ in gates)
    for cell, count in needed.items():
        if count > len(spares[cell]):
            sys.exit(f"spare_map: {count} {cell} needed, {len(spares[cell])} free")

    # Fixed pins of each net: routed cells on cone inputs and reconnected pins
    fixed = collections.defaultdict(list)
    for net in cone_inputs:
        resolved = routed.resolve(net)
        driver = graph.driver.get(resolved)
        if driver and driver[0] != "port":
            fixed[net].append(place(driver[0]))
    for instance, pin, net in reconnects:
        fixed[net].append(place(instance))

    # Registers on free spare flops of their own clock
    chosen = {}
    flop_nets = {}
    used = set()
    for name, (cell, pins) in sorted(registers.items()):
        if name not in chains:
            sys.exit(f"spare_map: register {name} has no clock sibling")
        sibling = chains[name][0]
        root = clock_root(graph, routed.resolve(routed.instances[sibling][1]["CLK"]))
        target = place(sibling)
        loads = [place(instance) for instance, _, net in reconnects]
        if loads:
            target = (sum(x for x, _ in loads) / len(loads), sum(y for _, y in loads) / len(loads))
        candidates = []
        for flop in spares[FLOP]:
            if flop in used:
                continue
            clock = routed.resolve(routed.instances[flop][1]["CLK"])
            if clock_root(graph, clock) == root:
                candidates.append((math.dist(target, place(flop)), flop))
        if not candidates:
            sys.exit(f"spare_map: no free spare flop on the clock of {sibling} for {name}")
        _, flop = min(candidates)
        used.add(flop)
        chosen[name] = flop
        flop_nets[pins["QN"]] = routed.resolve(routed.instances[flop][1]["QN"])
        fixed[pins["D"]].append(place(flop))
        fixed[pins["QN"]].append(place(flop))

    def renamed(net):
        return flop_nets.get(net, net)

    # Gate places: each net's fixed pins, then the other gates on it, by
    # rounds of averaging, before the nearest free spare is taken. A net
    # counts by how weak its driver is, because a spare of x1 or x2 drives its
    # own output wire, while a strong routed driver can take a longer one.
    net_drive = {}
    for net in cone_inputs:
        driver = graph.driver.get(routed.resolve(net))
        if driver and driver[0] != "port":
            net_drive[net] = drive_of(routed.instances[driver[0]][0])
    for name, cell, pins in gates:
        for pin, net in pins.items():
            if pin in functions[cell]:
                net_drive[net] = drive_of(cell)

    def centre(weighted):
        total = sum(weight for _, weight in weighted)
        return (sum(x * weight for (x, _), weight in weighted) / total,
                sum(y * weight for (_, y), weight in weighted) / total)

    estimate = {}
    for name, cell, pins in gates:
        points = [(point, 1.0 / net_drive.get(net, 1)) for net in pins.values() for point in fixed.get(net, [])]
        if not points:
            points = [(point, 1.0) for points in fixed.values() for point in points]
        estimate[name] = centre(points)
    on_net = collections.defaultdict(list)
    for name, cell, pins in gates:
        for net in pins.values():
            on_net[net].append(name)
    for _ in range(20):
        update = {}
        for name, cell, pins in gates:
            points = []
            for net in pins.values():
                weight = 1.0 / net_drive.get(net, 1)
                points += [(point, weight) for point in fixed.get(net, [])]
                points += [(estimate[other], weight) for other in on_net[net] if other != name]
            update[name] = centre(points)
        estimate = update
    # Slack of each gate by levels, from the inputs' arrivals and the
    # endpoints' required time, so that the gates on the latest paths take
    # the nearest spares first
    outputs_of = {name: {pin for pin in pins if pin in functions[cell]} for name, cell, pins in gates}
    driver_gate = {pins[pin]: name for name, cell, pins in gates for pin in outputs_of[name]}
    level_ps = args.level_ps
    arrival = {}

    def gate_arrival(name):
        if name not in arrival:
            arrival[name] = 0.0
            cell, pins = next((cell, pins) for other, cell, pins in gates if other == name)
            times = []
            for pin, net in pins.items():
                if pin in outputs_of[name]:
                    continue
                if net in driver_gate:
                    times.append(gate_arrival(driver_gate[net]))
                else:
                    times.append(arrivals.get(net, offset))
            arrival[name] = max(times, default=offset) + level_ps
        return arrival[name]

    endpoint_nets = set(cone_outputs)
    readers = collections.defaultdict(list)
    for name, cell, pins in gates:
        for pin, net in pins.items():
            if pin not in outputs_of[name]:
                readers[net].append(name)
    required_at = {}

    def gate_required(name):
        if name not in required_at:
            required_at[name] = required
            times = []
            for pin in outputs_of[name]:
                net = dict((p, n) for p, n in next(g[2] for g in gates if g[0] == name).items())[pin]
                if net in endpoint_nets:
                    times.append(required)
                times += [gate_required(other) - level_ps for other in readers.get(net, [])]
            required_at[name] = min(times, default=required)
        return required_at[name]

    slack = {name: gate_required(name) - gate_arrival(name) for name, _, _ in gates}
    assigned = {}
    for name, cell, _ in sorted(gates, key=lambda gate: (slack[gate[0]], gate[0])):
        free = [spare for spare in spares[cell] if spare not in used]
        spare = min(free, key=lambda other: (math.dist(estimate[name], place(other)), other))
        assigned[name] = spare
        used.add(spare)

    # Spare buffers
    # A routed net that the patch gives loads far from its driver, or a spare
    # flop's output that the patch loads besides its chain, would break the
    # slew limit on its own wire. The nearest free spare buffer to the driver
    # then takes the patch's loads of that net, or else a pair of inverters, or
    # an AND2 or OR2 with its inputs joined. A long net between two of the
    # patch's own x1 gates is treated alike. The wire that a driver takes on
    # is the sum of its distances to the patch's loads, since each load
    # adds its own branch.
    buffer_cell = next(cell for kind, cell in MIX if kind == "buf")
    inverter_cell = next(cell for kind, cell in MIX if kind.startswith("inv"))
    buffers = []
    driver_place = {}
    for net in cone_inputs:
        if net in register_outputs:
            driver_place[net] = (place(chosen[next(name for name, (_, pins) in registers.items()
                                                   if pins["QN"] == net)]), FLOP)
        else:
            driver = graph.driver.get(routed.resolve(net))
            if driver and driver[0] != "port":
                driver_place[net] = (place(driver[0]), routed.instances[driver[0]][0])
    # Nets between the patch's own gates, driven by a weak spare
    for name, cell, pins in gates:
        for pin in outputs_of[name]:
            if pins[pin] not in endpoint_nets:
                driver_place[pins[pin]] = (place(assigned[name]), cell)

    # The weakest drivers with the farthest loads come first
    unbuffered = []
    candidates = []
    for net, (origin, driver_cell) in sorted(driver_place.items()):
        loads = [(name, pin) for name, cell, pins in gates for pin, other in pins.items()
                 if other == net and pin not in outputs_of[name]]
        far = max((math.dist(origin, place(assigned[name])) for name, _ in loads), default=0.0)
        wire = sum(math.dist(origin, place(assigned[name])) for name, _ in loads)
        drive = drive_of(driver_cell)
        is_flop = driver_cell.startswith(("SDF", "DFF"))
        if not loads or drive > 2 or (wire <= args.buffer_um * drive and not (is_flop and len(loads) >= 3)):
            continue
        # A net between the patch's own gates has no arrival of its own: it
        # takes its driving gate's, so that a late net inside the cone is late
        if net in driver_gate:
            time = gate_arrival(driver_gate[net])
        else:
            time = arrivals.get(net, offset)
        late = time >= max(arrivals.values()) - args.late_ps
        candidates.append((not late, drive, -far, net, origin, loads, far))

    # Late nets take a buffer first, as one stage is quicker than two, and
    # early ones an inverter pair first, which leaves the buffers to them
    for early, drive, _, net, origin, loads, far in sorted(candidates):
        # A spare buffer, or else a pair of spare inverters of one group
        output = f"{args.prefix}_buffered_{len(buffers)}"
        stages = []
        free = [spare for spare in spares[buffer_cell] if spare not in used]
        spare = min(free, key=lambda other: (math.dist(origin, place(other)), other), default=None)
        single = []
        if spare is not None and math.dist(origin, place(spare)) <= args.buffer_reach_um:
            single = [(spare, buffer_cell, {"A": net, "Y": output})]
        pairs = collections.defaultdict(list)
        for other in spares[inverter_cell]:
            if other not in used:
                pairs[SPARE.match(other).group(1)].append(other)
        pairs = [sorted(names) for names in pairs.values() if len(names) >= 2]
        pair = min(pairs, key=lambda names: (math.dist(origin, place(names[0])), names), default=None)
        double = []
        if pair is not None and math.dist(origin, place(pair[0])) <= args.buffer_reach_um:
            middle = f"{output}_inverted"
            double = [(pair[0], inverter_cell, {"A": net, "Y": middle}),
                      (pair[1], inverter_cell, {"A": middle, "Y": output})]
        # An AND2 or OR2 with its inputs joined drives twice an x1 gate
        joined = []
        for kind in ("and2", "or2"):
            cell = next(cell for name, cell in MIX if name == kind)
            free = [spare for spare in spares[cell] if spare not in used]
            spare = min(free, key=lambda other: (math.dist(origin, place(other)), other), default=None)
            if spare is not None and math.dist(origin, place(spare)) <= args.buffer_reach_um:
                joined = [(spare, cell, {"A": net, "B": net, "Y": output})]
                break
        stages = (double or single or joined) if early else (single or double or joined)
        if not stages:
            unbuffered.append(net)
            continue
        for index, (name, cell, pins) in enumerate(gates):
            for pin, other in list(pins.items()):
                if other == net and pin not in outputs_of[name]:
                    pins[pin] = output
        for spare, cell, pins in stages:
            used.add(spare)
            gates.append((spare, cell, pins))
            assigned[spare] = spare
            outputs_of[spare] = {"Y"}
        buffers.append((" and ".join(spare for spare, _, _ in stages), net, output, far, len(loads)))

    # Edit script
    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/spare_map.py: metal-only patch on free spares\n")
        for name, (cell, pins) in sorted(registers.items()):
            out.write(f"spare_use {tcl_name(chosen[name])} {{D {tcl_name(renamed(pins['D']))}}}\n")
        for name, cell, pins in gates:
            connections = " ".join(f"{pin} {tcl_name(renamed(net))}" for pin, net in sorted(pins.items()))
            out.write(f"spare_use {tcl_name(assigned[name])} {{{connections}}}\n")
        for instance, pin, net in reconnects:
            out.write(f"eco_reconnect {tcl_name(instance)} {pin} {tcl_name(renamed(net))}\n")

    # Table of the spares, used and free, with the distance to the pins they
    # connect to
    positions = collections.defaultdict(list)
    for name, cell, pins in gates:
        for net in pins.values():
            positions[renamed(net)].append(place(assigned[name]))
    for net, points in fixed.items():
        positions[renamed(net)] += points
    rows = []
    buffered = {spare for names, *_ in buffers for spare in names.split(" and ")}
    for name, (cell, pins) in sorted(registers.items()):
        spare = chosen[name]
        points = [point for point in positions[renamed(pins["D"])] if point != place(spare)]
        rows.append((spare, FLOP, f"register {name}", points))
    for name, cell, pins in gates:
        spare = assigned[name]
        points = [point for net in pins.values() for point in positions[renamed(net)] if point != place(spare)]
        rows.append((spare, cell, "buffer" if name in buffered else "gate", points))
    with open(args.report, "w") as out:
        out.write("spare,group,cell,use,x_um,y_um,farthest_pin_um\n")
        for spare, cell, use, points in rows:
            x, y = place(spare)
            farthest = max((math.dist((x, y), point) for point in points), default=0.0)
            out.write(f"{spare},{SPARE.match(spare).group(1)},{cell},{use},{x:.1f},{y:.1f},{farthest:.1f}\n")
        for cell, names in sorted(spares.items()):
            for spare in sorted(names):
                if spare not in used:
                    x, y = place(spare)
                    out.write(f"{spare},{SPARE.match(spare).group(1)},{cell},free,{x:.1f},{y:.1f},\n")
    kinds = ", ".join(f"{count} {cell}" for cell, count in sorted(needed.items()))
    for spare, net, output, far, count in buffers:
        print(f"spare_map: {spare} {'drive' if ' and ' in spare else 'drives'} the {count} patch loads of {net}, the farthest {far:.1f} um away")
    for net in unbuffered:
        print(f"spare_map: note: no free spare buffer near the driver of {net}, which drives its patch loads itself")
    print(f"spare_map: {len(cells)} patch cells mapped to {len(gates) - len(buffered)} spare gates ({kinds}) "
          f"and {len(buffered)} spare buffers and inverters, "
          f"{len(registers)} registers on spare flops, {len(reconnects)} pins reconnected, "
          f"{len(removes)} cells left in place without load; cone proved equal")


if __name__ == "__main__":
    main()
