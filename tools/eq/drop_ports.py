#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into plain wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\)\s*;" % re.escape(args.top), text, re.S)
    if not header:
        sys.exit(f"module {args.top} not found in {args.netlist}")

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.port if port not in names]
    if missing:
        sys.exit(f"{args.top} has no port {', '.join(missing)}")
    kept = [name for name in names if name not in args.port]
    head = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):header.end()]
    body = text[header.end():]

    # Each dropped port keeps its net, so the logic that drove it stays as it was.
    for port in args.port:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"no output declaration of {port} in {args.netlist}")

    with open(args.copy, "w") as copy:
        copy.write(head + body)


if __name__ == "__main__":
    main()
