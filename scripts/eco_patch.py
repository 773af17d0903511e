#!/usr/bin/env python3
"""Functional patch of a routed netlist from a resynthesised one.

Every register, macro input and output port of the new netlist is compared
with the routed one by bit-parallel simulation from the same random register
and port values. Where an endpoint differs, the new netlist's fan-in cone is
copied in, and each net of that cone that already exists in the routed netlist
(same simulated value, or its inverse behind one inverter) is taken from there
instead. Registers that only the new netlist has are added as scan flops, each
on the clock net of a register that shares its clock, and inserted after it in
its scan chain. Cells of the routed netlist that drive nothing afterwards are
removed. Every endpoint judged unchanged and every routed net taken is
simulated again from fresh patterns, and every routed net taken is proved by
a SAT miter (eco_prove.py). The result is an edit script for the layout
database and a chain list, and the equivalence checks on the final netlist
prove the whole patch.
"""

import argparse
import collections
import re
import sys

from eco_netlist import Graph, Netlist, Simulator, cell_base, leaf_values, read_functions, register_key
from eco_prove import ProofError, prove

SCAN_TWIN = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def tcl_name(name):
    """Name as the layout database holds it, braced for Tcl."""
    return "{" + name.replace("[", "\\[").replace("]", "\\]") + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesised from the new RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="scan chain list of the routed database")
    parser.add_argument("--prefix", required=True, help="prefix of new cell and net names")
    parser.add_argument("--edits", required=True, help="edit script to write")
    parser.add_argument("--chains-out", required=True, help="chain list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--removals-out", required=True, help="list of the removed cells to write")
    parser.add_argument("--scan-out", default="scan_out", help="output ports that the chains drive")
    parser.add_argument("--width", type=int, default=2048)
    parser.add_argument("--checks", type=int, default=4, help="fresh pattern sets that validate the patch")
    parser.add_argument("--work", help="folder for the proofs")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    functions = read_functions(args.liberty)
    routed = Netlist(args.routed)
    new = Netlist(args.new)
    routed_graph = Graph(routed, functions)
    new_graph = Graph(new, functions)
    leaves = leaf_values(args.width, args.seed)
    routed_sim = Simulator(routed_graph, args.width, leaves)
    new_sim = Simulator(new_graph, args.width, leaves)
    mask = (1 << args.width) - 1

    routed_registers = {}
    for name, (cell, _) in routed.instances.items():
        if re.match(r"^(DFF|SDF)", cell_base(cell)):
            routed_registers[register_key(name)] = name

    # Endpoints
    changed = []
    unchanged = []
    new_registers = []
    compared = 0
    for name, (cell, pins) in sorted(new.instances.items()):
        if not new_graph.is_boundary(name):
            continue
        base = cell_base(cell)
        if re.match(r"^(DFF|SDF)", base):
            routed_name = routed_registers.get(register_key(name))
            if routed_name is None:
                new_registers.append(name)
                continue
        elif name in routed.instances:
            routed_name = name
        else:
            sys.exit(f"eco_patch: {cell} {name} of the new netlist is not in the routed one")
        routed_pins = routed.instances[routed_name][1]
        for pin, net in sorted(pins.items()):
            if pin in ("CLK", "GCLK", "QN", "Q") or pin.startswith("rd_out"):
                continue
            if pin not in routed_pins:
                sys.exit(f"eco_patch: pin {pin} of {name} is not in the routed netlist")
            compared += 1
            if new_sim.value(net) != routed_sim.value(routed_pins[pin]):
                changed.append((routed_name, pin, net))
            else:
                unchanged.append((routed_name, pin, net))
    for port in new.outputs:
        if re.match(re.escape(args.scan_out) + r"(\[\d+\])?$", port):
            continue
        compared += 1
        if new_sim.value(port) != routed_sim.value(port):
            sys.exit(f"eco_patch: output port {port} changes, which this script does not patch")

    # Boundary nets of the routed netlist by register, macro or port name
    routed_leaf = {}
    for net, (name, pin) in routed_graph.driver.items():
        if name == "port":
            routed_leaf[("port", pin)] = net
        elif routed_graph.is_boundary(name):
            routed_leaf[(register_key(name), pin)] = net

    # Nets of the routed netlist by simulated value. A net driven by logic is
    # preferred to one behind a buffer or delay cell, and both to a port.
    by_value = {}
    rank = {}
    for net, (name, pin) in routed_graph.driver.items():
        if name == "port":
            preference = 2
        else:
            cell = cell_base(routed.instances[name][0])
            if cell.startswith(("ICG", "CKINV")) or net.startswith("clknet"):
                continue
            preference = 1 if re.match(r"^(BUF|HB)", cell) else 0
        value = routed_sim.value(net)
        if value in (0, mask):
            continue
        if value not in by_value or (preference, net) < (rank[value], by_value[value]):
            by_value[value] = net
            rank[value] = preference

    def build(refused):
        """The patch, taking no routed twin for the new netlist's nets in refused."""
        local = dict(by_value)
        reuses = []
        edits = []
        added = collections.Counter()
        counter = [0]

        def fresh(kind):
            counter[0] += 1
            return f"{args.prefix}_{kind}_{counter[0]}"

        # New registers first, so that cones may read them
        register_nets = {}
        register_plan = []
        for name in new_registers:
            cell, pins = new.instances[name]
            match = re.match(r"^(DFFHQN|DFFLQN)(x\d+_ASAP7_75t_[A-Z]+)$", cell)
            if not match:
                sys.exit(f"eco_patch: new register {name} is a {cell}, which has no scan twin")
            master = SCAN_TWIN[match.group(1)] + match.group(2)
            output = fresh("net")
            register_nets[new.resolve(pins["QN"])] = output
            register_plan.append((name, master, pins, output))

        copies = {}
        realized = {}
        ties = {}

        def tie(constant):
            if constant not in ties:
                master, pin = ("TIELOx1_ASAP7_75t_R", "L") if constant == "1'b0" else ("TIEHIx1_ASAP7_75t_R", "H")
                ties[constant] = fresh("net")
                edits.append(("create", fresh("cell"), master, {pin: ties[constant]}))
                added[cell_base(master)] += 1
            return ties[constant]

        def realize(net):
            """Routed or new net carrying the value of the new netlist's net."""
            net = new.resolve(net)
            if net in realized:
                return realized[net]
            if net in register_nets:
                return register_nets[net]
            if net in ("1'b0", "1'b1"):
                return tie(net)
            name, pin = new_graph.driver[net]
            if new_graph.is_boundary(name):
                key = ("port", pin) if name == "port" else (register_key(name), pin)
                if key not in routed_leaf:
                    sys.exit(f"eco_patch: boundary net {net} ({name}/{pin}) is not in the routed netlist")
                realized[net] = routed_leaf[key]
                return realized[net]
            value = new_sim.value(net)
            # A net that no pattern toggled is copied cell by cell, since its value
            # says too little to pick a twin.
            if value not in (0, mask) and value in local and net not in refused:
                realized[net] = local[value]
                reuses.append((net, local[value], False))
                return realized[net]
            inverse = value ^ mask
            if value not in (0, mask) and inverse in local and net not in refused:
                reuses.append((net, local[inverse], True))
                output = fresh("net")
                instance = fresh("cell")
                edits.append(("create", instance, "INVx1_ASAP7_75t_R", {"A": local[inverse], "Y": output}))
                added["INVx1"] += 1
                realized[net] = output
                local[value] = output
                return output
            cell, pins = new.instances[name]
            if name not in copies:
                instance = fresh("cell")
                outputs = new_graph.output_pins(cell, pins)
                connections = {}
                output_nets = {}
                for output_pin in sorted(outputs):
                    if output_pin in pins:
                        output_nets[output_pin] = fresh("net")
                        connections[output_pin] = output_nets[output_pin]
                copies[name] = output_nets
                for output_pin, output_net in output_nets.items():
                    realized[new.resolve(pins[output_pin])] = output_net
                for input_pin, input_net in sorted(pins.items()):
                    if input_pin not in outputs:
                        connections[input_pin] = realize(input_net)
                edits.append(("create", instance, cell, connections))
                added[cell_base(cell)] += 1
            return copies[name][pin]

        for name, master, pins, output in register_plan:
            connections = {"QN": output, "D": realize(pins["D"])}
            edits.append(("register", name, master, connections))
            added[cell_base(master)] += 1

        reconnect = []
        for routed_name, pin, net in changed:
            reconnect.append((routed_name, pin, realize(net)))

        return edits, added, register_plan, reconnect, reuses

    # Validation
    # Every endpoint judged unchanged and every twin taken is simulated again
    # from fresh patterns. A mismatch marks the endpoint changed or refuses
    # the twin, and the patch is made again until none is left.
    checks = []
    for seed in range(args.seed + 1, args.seed + 1 + args.checks):
        values = leaf_values(args.width, seed)
        checks.append((Simulator(routed_graph, args.width, values), Simulator(new_graph, args.width, values)))
    changed_pins = {(routed_name, pin) for routed_name, pin, _ in changed}
    for routed_name, pin, net in unchanged:
        routed_net = routed.instances[routed_name][1][pin]
        if any(check_new.value(net) != check_routed.value(routed_net) for check_routed, check_new in checks):
            changed.append((routed_name, pin, net))
            changed_pins.add((routed_name, pin))
    refused = set()
    proved = set()
    rounds = 0
    while True:
        rounds += 1
        edits, added, register_plan, reconnect, reuses = build(refused)
        wrong = set()
        for net, twin, inverted in reuses:
            if twin not in routed_graph.driver:
                continue
            for check_routed, check_new in checks:
                expected = check_new.value(net)
                if inverted:
                    expected ^= mask
                if check_routed.value(twin) != expected:
                    wrong.add(net)
                    break
        if not wrong:
            # Simulation agrees, so the twins go to the solver. A twin that it
            # refuses is taken out, and the patch is made again.
            pairs = [(net, twin, inverted) for net, twin, inverted in reuses
                     if twin in routed_graph.driver and (net, twin, inverted) not in proved]
            try:
                failed = prove(pairs, new_graph, routed_graph, args.liberty, work=args.work)
            except ProofError as error:
                sys.exit(f"eco_patch: {error}")
            wrong = {pairs[index][0] for index in failed}
            proved.update(pair for index, pair in enumerate(pairs) if index not in failed)
            print(f"eco_patch: round {rounds}, {len(reuses)} twins taken, {len(pairs)} sent to the solver, "
                  f"{len(wrong)} refused by it")
        else:
            print(f"eco_patch: round {rounds}, {len(reuses)} twins taken, {len(wrong)} refused by simulation")
        if not wrong:
            break
        refused |= wrong
        if rounds >= 30:
            sys.exit("eco_patch: twins still refused after 30 rounds")

    # Clock and chain place of each new register: after a routed register on
    # the same clock, the nearest in name
    chains = collections.OrderedDict()
    header = []
    for line in open(args.chains):
        if line.startswith("#") or not line.strip():
            header.append(line)
            continue
        chain, position, clock, edge, instance = line.split()
        chains.setdefault(int(chain), []).append([clock, edge, instance.replace("\\", "")])
    chain_place = {}
    for chain, entries in chains.items():
        for position, entry in enumerate(entries):
            chain_place[entry[2]] = (chain, position)

    new_clock_users = collections.defaultdict(list)
    for name, (cell, pins) in new.instances.items():
        if "CLK" in pins and re.match(r"^(DFF|SDF)", cell_base(cell)):
            new_clock_users[new.resolve(pins["CLK"])].append(name)

    def shared_prefix(first, second):
        length = 0
        for a, b in zip(first, second):
            if a != b:
                break
            length += 1
        return length

    placements = []
    for name, master, pins, output in register_plan:
        siblings = [other for other in new_clock_users[new.resolve(pins["CLK"])]
                    if register_key(other) in routed_registers]
        siblings = [routed_registers[register_key(other)] for other in siblings]
        siblings = [other for other in siblings if other in chain_place
                    and chain_place[other][1] + 1 < len(chains[chain_place[other][0]])]
        if not siblings:
            sys.exit(f"eco_patch: no routed register shares the clock of {name}")
        sibling = max(siblings, key=lambda other: (shared_prefix(other, name), other))
        chain, position = chain_place[sibling]
        successor = chains[chain][position + 1][2]
        edge = "fall" if master.startswith("SDFL") else "rise"
        clock = chains[chain][position][0]
        chains[chain].insert(position + 1, [clock, edge, name])
        for index, entries in enumerate(chains[chain]):
            chain_place[entries[2]] = (chain, index)
        placements.append((name, sibling, successor))

    # Cells left without loads
    loads = collections.defaultdict(set)
    for net, users in routed_graph.loads.items():
        for user in users:
            loads[net].add(user)
    released = []
    for routed_name, pin, _ in reconnect:
        net = routed.resolve(routed.instances[routed_name][1][pin])
        loads[net].discard((routed_name, pin))
        released.append(net)
    for _, connections in [(edit[1], edit[3]) for edit in edits]:
        for pin, net in connections.items():
            loads[net].add(("new", pin))
    for routed_name, pin, net in reconnect:
        loads[net].add((routed_name, pin))
    # Only the cones that the reconnected pins left are swept, because the
    # routed netlist has unloaded cells of its own (spare clock drivers).
    removed = []
    removed_set = set()
    queue = sorted({routed_graph.driver[net][0] for net in released
                    if net in routed_graph.driver and routed_graph.driver[net][0] != "port"})
    while queue:
        following = []
        for name in queue:
            if name in removed_set:
                continue
            cell, pins = routed.instances[name]
            base = cell_base(cell)
            if routed_graph.is_boundary(name) or base.startswith("TIE"):
                continue
            outputs = routed_graph.output_pins(cell, pins)
            output_nets = [routed.resolve(pins[pin]) for pin in outputs if pin in pins]
            if any(loads[net] for net in output_nets) or any(net in routed.outputs for net in output_nets):
                continue
            removed.append(name)
            removed_set.add(name)
            for pin, net in pins.items():
                if pin in outputs:
                    continue
                net = routed.resolve(net)
                loads[net].discard((name, pin))
                driver = routed_graph.driver.get(net)
                if driver and driver[0] != "port" and not loads[net]:
                    following.append(driver[0])
        queue = following

    # Edit script
    with open(args.edits, "w") as out:
        out.write("# Generated by scripts/eco_patch.py: functional patch of the routed netlist\n")
        for kind, name, master, connections in edits:
            if kind == "create":
                out.write(f"eco_cell {tcl_name(name)} {master} {{")
            else:
                out.write(f"eco_register {tcl_name(name)} {master} {{")
            out.write(" ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(connections.items())))
            out.write("}\n")
        for routed_name, pin, net in reconnect:
            out.write(f"eco_reconnect {tcl_name(routed_name)} {pin} {tcl_name(net)}\n")
        for name, sibling, successor in placements:
            out.write(f"eco_chain {tcl_name(name)} {tcl_name(sibling)} {tcl_name(successor)}\n")
        for name in removed:
            out.write(f"eco_remove {tcl_name(name)}\n")

    with open(args.removals_out, "w") as out:
        out.writelines(f"{name}\n" for name in removed)

    with open(args.chains_out, "w") as out:
        out.writelines(header)
        for chain, entries in chains.items():
            for position, (clock, edge, instance) in enumerate(entries):
                out.write(f"{chain} {position} {clock} {edge} {instance}\n")

    # Report
    endpoints = collections.Counter(re.sub(r"\[\d+\]", "[]", register_key(name)) for name, _, _ in changed)
    removed_kinds = collections.Counter(cell_base(routed.instances[name][0]) for name in removed)
    with open(args.report, "w") as out:
        out.write(f"endpoints compared: {compared}\n")
        out.write(f"endpoints changed: {len(changed)}\n")
        for word, count in sorted(endpoints.items()):
            out.write(f"  {word}: {count}\n")
        out.write(f"registers added: {len(new_registers)}\n")
        for name, sibling, successor in placements:
            out.write(f"  {name} after {sibling}, before {successor}\n")
        out.write(f"cells added: {sum(added.values())}\n")
        for kind, count in sorted(added.items()):
            out.write(f"  {kind}: {count}\n")
        out.write(f"cells removed: {len(removed)}\n")
        for kind, count in sorted(removed_kinds.items()):
            out.write(f"  {kind}: {count}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    main()
