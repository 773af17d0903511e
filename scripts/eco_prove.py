"""Proof that nets of two netlists carry the same function of their registers
and ports, by a miter that Yosys's SAT solver must find no model for."""

import re
import subprocess
import tempfile
from pathlib import Path

from eco_netlist import cell_base, register_key


class ProofError(Exception):
    pass


def cone(graph, nets):
    """Cells in the fan-in of nets, down to registers, macros and ports."""
    cells = set()
    stack = [graph.netlist.resolve(net) for net in nets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net in ("1'b0", "1'b1"):
            continue
        seen.add(net)
        driver = graph.driver.get(net)
        if driver is None or driver[0] == "port" or graph.is_boundary(driver[0]):
            continue
        name = driver[0]
        if name in cells:
            continue
        cells.add(name)
        cell, pins = graph.netlist.instances[name]
        outputs = graph.output_pins(cell, pins)
        for pin, input_net in pins.items():
            if pin not in outputs:
                stack.append(graph.netlist.resolve(input_net))
    return cells


def write_miter(path, pairs, new_graph, routed_graph):
    """pairs: (new net, routed net, inverted). Output d_i is 1 where pair i differs."""
    leaves = {}
    lines = []

    def net_name(graph, prefix, net):
        net = graph.netlist.resolve(net)
        if net == "1'b0" or net == "1'b1":
            return net
        driver = graph.driver.get(net)
        if driver is None:
            raise ProofError(f"net {net} has no driver")
        name, pin = driver
        if name == "port":
            key = ("port", pin)
        elif graph.is_boundary(name):
            key = (register_key(name), pin)
        else:
            base = cell_base(graph.netlist.instances[name][0])
            if base.startswith("TIEHI"):
                return "1'b1"
            if base.startswith("TIELO"):
                return "1'b0"
            return f"{prefix}_{graph.index.setdefault(net, len(graph.index))}"
        if key not in leaves:
            leaves[key] = f"leaf_{len(leaves)}"
        return leaves[key]

    for graph in (new_graph, routed_graph):
        graph.index = {}
    for prefix, graph, nets in (("b", new_graph, [pair[0] for pair in pairs]),
                                ("r", routed_graph, [pair[1] for pair in pairs])):
        for number, name in enumerate(sorted(cone(graph, nets))):
            cell, pins = graph.netlist.instances[name]
            if cell_base(cell).startswith("TIE"):
                continue
            outputs = graph.output_pins(cell, pins)
            connections = []
            for pin, net in sorted(pins.items()):
                if pin in outputs:
                    connections.append(f".{pin}({prefix}_{graph.index.setdefault(graph.netlist.resolve(net), len(graph.index))})")
                else:
                    connections.append(f".{pin}({net_name(graph, prefix, net)})")
            lines.append(f"  {cell} {prefix}_cell_{number} ({', '.join(connections)});")
    outputs = []
    for number, (new_net, routed_net, inverted) in enumerate(pairs):
        left = net_name(new_graph, "b", new_net)
        right = net_name(routed_graph, "r", routed_net)
        invert = " ^ 1'b1" if inverted else ""
        outputs.append(f"  assign d_{number} = {left} ^ {right}{invert};")
    wires = [f"  wire b_{index};" for index in range(len(new_graph.index))]
    wires += [f"  wire r_{index};" for index in range(len(routed_graph.index))]
    ports = [f"input {name}" for name in leaves.values()] + [f"output d_{number}" for number in range(len(pairs))]
    Path(path).write_text("module miter (" + ", ".join(ports) + ");\n" + "\n".join(wires + lines + outputs)
                          + "\nendmodule\n")


def prove(pairs, new_graph, routed_graph, liberty, yosys="yosys", work=None):
    """Indices of the pairs that are not equal."""
    wrong = set()
    remaining = list(range(len(pairs)))
    folder = Path(work or tempfile.mkdtemp(prefix="eco_prove_"))
    folder.mkdir(parents=True, exist_ok=True)
    write_miter(folder / "miter.v", pairs, new_graph, routed_graph)
    reads = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty)
    while remaining:
        proves = " ".join(f"-prove d_{index} 0" for index in remaining)
        script = (f"{reads}; read_verilog {folder / 'miter.v'}; hierarchy -top miter; flatten; opt_clean; "
                  f"sat {proves} -show-outputs miter")
        result = subprocess.run([yosys, "-q", "-l", str(folder / "sat.log"), "-p", script],
                                capture_output=True, text=True)
        log = (folder / "sat.log").read_text() if (folder / "sat.log").exists() else ""
        if "no model found: SUCCESS" in log:
            break
        if "model found: FAIL" not in log:
            raise ProofError(f"the solver gave no verdict (exit {result.returncode}), see {folder}/sat.log")
        found = {int(number) for number, value in re.findall(r"\\d_(\d+)\s+(\d+)\s+\S+\s+\S+", log) if value == "1"}
        found &= set(remaining)
        if not found:
            raise ProofError(f"the solver's model shows no differing pair, see {folder}/sat.log")
        wrong |= found
        remaining = [index for index in remaining if index not in found]
    return wrong
