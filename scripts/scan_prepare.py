#!/usr/bin/env python3
"""Expected scan chain delays and the extra cell models for a netlist simulation."""

import argparse
import re
import sys
from pathlib import Path

CHAINS = 16

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)", re.MULTILINE)

CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
    output GCLK;
    input ENA, SE, CLK;
    reg enabled;

    always @(CLK or ENA or SE)
        if (!CLK)
            enabled = ENA | SE;

    assign GCLK = CLK & enabled;
endmodule
"""


def fail(message):
    print(f"scan_prepare: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read the chain list: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[3] not in ("rise", "fall"):
            fail(f"{path}:{number}: cannot parse '{line}'")
        chain, position = int(fields[0]), int(fields[1])
        entries = chains.setdefault(chain, [])
        if position != len(entries):
            fail(f"{path}:{number}: chain {chain} position {position}, expected {len(entries)}")
        entries.append((fields[3], fields[4].replace("\\", "")))
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    return chains


def shift_delay(edges):
    """Cycles from a bit driven after a rising edge to its arrival at scan_out.

    Time counts in half periods from the rising edge after which the bit is
    driven. Every flop captures at its first active edge after the previous
    one, and scan_out is sampled at the end of the cycle.
    """
    time = 0
    for edge in edges:
        time += 1
        if (time % 2 == 1) != (edge == "fall"):
            time += 1
    return time // 2


def read_netlist(path):
    masters = {}
    names = set()
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if not match or match.group(1) in ("module", "input", "output", "wire", "assign"):
            continue
        master, name, rest = match.groups()
        has_pins = "." in rest
        masters[master] = masters.get(master, False) or has_pins
        names.add(name.replace("\\", ""))
    if not masters:
        fail(f"{path}: no instances")
    return masters, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--models", required=True, nargs="+", help="Verilog files that define cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    chains = read_chains(args.chains)
    masters, names = read_netlist(args.netlist)

    # Every listed flop must be in the netlist
    missing = [name for entries in chains.values() for _, name in entries if name not in names]
    if missing:
        fail(f"{len(missing)} flops of the chain list are not in the netlist, such as {missing[0]}")

    with open(out / "scan_expect.txt", "w") as expect:
        for chain in range(CHAINS):
            edges = [edge for edge, _ in chains[chain]]
            expect.write(f"{chain} {len(edges)} {shift_delay(edges)} {len(edges) % 2}\n")

    # Models for the cells that Liberty does not describe
    defined = set()
    for model in args.models:
        defined.update(MODULE.findall(Path(model).read_text()))
    extra = []
    for master, has_pins in sorted(masters.items()):
        if master in defined:
            continue
        if master.startswith("ICG"):
            extra.append(CLOCK_GATE.format(name=master))
        elif not has_pins:
            extra.append(f"module {master};\nendmodule\n")
        else:
            fail(f"no model for cell {master}")
    (out / "extra_cells.v").write_text("\n".join(extra))

    print(f"scan_prepare: {sum(len(entries) for entries in chains.values())} flops in {CHAINS} chains, "
          f"{len(extra)} extra cell models")


if __name__ == "__main__":
    main()
