#!/usr/bin/env python3
"""Copy a flat netlist with some storage cells given the names of the registers that they hold.

A metal-only change puts registers of the new RTL on spare flip-flops, whose
instance names (spare_record0_flop0, ...) say nothing of the register. eqcheck
pairs registers by name, and found no relation for those four from any
power-up state. This script writes a copy of the netlist in which each such
spare carries the name of its RTL register, for eqcheck to compare with the
RTL. It takes the pairs from the spare table of the change (rows whose use is
'register NAME'), and it stops unless:

- each spare is declared exactly once, as an instance of the cell that the
  table names, and that cell is a flip-flop of the kit (a DFF or SDF cell);
- no new name is already a word of the netlist, and no two spares get one name;
- the copy differs from the netlist in the declaration lines of those spares
  alone, and in each of them only by the instance name.

Function does not depend on instance names, so a proof on the copy holds for
the netlist. The pairs are written to the record file.
"""

import argparse
import csv
import re
import sys

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"


def fail(message):
    sys.exit(f"rename: {message}")


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--table", required=True, help="the spare table of the change (CSV)")
    parser.add_argument("--record", required=True, help="where the pairs are written")
    args = parser.parse_args()

    pairs = []
    with open(args.table, newline="") as table:
        rows = list(csv.DictReader(table))
    for column in ("spare", "cell", "use"):
        if rows and column not in rows[0]:
            fail(f"{args.table} has no column {column}")
    for row in rows:
        use = row["use"].strip()
        if use.startswith("register "):
            name = use[len("register "):].strip()
            if not name:
                fail(f"{args.table}: spare {row['spare']} holds a register without a name")
            pairs.append((row["spare"].strip(), row["cell"].strip(), name))
    if not pairs:
        fail(f"{args.table} names no spare that holds a register")

    with open(args.netlist) as source:
        lines = source.read().split("\n")
    words = set()
    for line in lines:
        words.update(match.group(0).rstrip() for match in re.finditer(IDENTIFIER, line))

    new_names = [name for _, _, name in pairs]
    twice = sorted({name for name in new_names if new_names.count(name) > 1})
    if twice:
        fail(f"more than one spare would be named {', '.join(twice)}")
    spares = [spare for spare, _, _ in pairs]
    twice = sorted({spare for spare in spares if spares.count(spare) > 1})
    if twice:
        fail(f"the table names {', '.join(twice)} more than once")

    copy = list(lines)
    changed = {}
    for spare, cell, name in pairs:
        if not re.fullmatch(r"S?DF\w*_ASAP7_75t_(?:R|L|SL)", cell):
            fail(f"spare {spare} is a {cell}, which is no flip-flop")
        if escaped(name).rstrip() in words:
            fail(f"the name {name} is already a word of {args.netlist}")
        declaration = re.compile(r"^(\s*)(%s)(\s+)%s(\s*\()" % (IDENTIFIER, re.escape(escaped(spare).rstrip())))
        found = [index for index, line in enumerate(lines) if declaration.match(line)]
        if len(found) != 1:
            fail(f"spare {spare} is declared {len(found)} times in {args.netlist}, not once")
        index = found[0]
        match = declaration.match(lines[index])
        if match.group(2) != cell:
            fail(f"spare {spare} is a {match.group(2)} in {args.netlist}, and the table says {cell}")
        copy[index] = match.group(1) + cell + match.group(3) + escaped(name) + match.group(4) \
            + lines[index][match.end():]
        changed[index] = (spare, name)

    # The copy against the netlist, line by line
    if len(copy) != len(lines):
        fail("the copy has another number of lines")
    for index, (old, new) in enumerate(zip(lines, copy)):
        if old == new:
            if index in changed:
                fail(f"line {index + 1} was to change and did not")
            continue
        if index not in changed:
            fail(f"line {index + 1} changed, and it declares no spare of the table")
        spare, name = changed[index]
        back = new.replace(escaped(name), escaped(spare), 1)
        if re.sub(r"\s+", " ", back.replace("(", " (")) != re.sub(r"\s+", " ", old.replace("(", " (")):
            fail(f"line {index + 1} changed by more than the name of {spare}")

    with open(args.copy, "w") as output:
        output.write("\n".join(copy))
    with open(args.record, "w") as record:
        record.write("# spare instance, cell, register name given to it in the copy for the equivalence check\n")
        for spare, cell, name in pairs:
            record.write(f"{spare},{cell},{name}\n")
    print(f"rename: {len(pairs)} spares named as their registers in {args.copy}: "
          + ", ".join(f"{spare} as {name}" for spare, _, name in pairs))


if __name__ == "__main__":
    main()
