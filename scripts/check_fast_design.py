#!/usr/bin/env python3
"""The speed grade's design description against the base's: equal but for clk_core's period."""

import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base's design description")
    parser.add_argument("--grade", required=True, help="the grade's design description")
    parser.add_argument("--sdc", required=True, help="the grade's functional constraints")
    args = parser.parse_args()

    failures = []
    try:
        base = json.load(open(args.base))
        grade = json.load(open(args.grade))
        sdc = open(args.sdc).read()
    except (OSError, ValueError) as error:
        sys.exit(f"fast-design: FAIL cannot read the inputs: {error}")

    # The grade's period from its constraints
    match = re.search(r"^set slx_core_period (\d+(?:\.\d+)?)\s*$", sdc, re.M)
    if not match:
        sys.exit(f"fast-design: FAIL no slx_core_period in {args.sdc}")
    period_ns = float(match.group(1)) / 1000.0

    # clk_core at that period in the grade, every other entry as the base's
    clocks = [clock for clock in grade.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1:
        failures.append(f"{len(clocks)} clk_core entries in {args.grade}")
    else:
        for key in ("period_ns", "target_ns"):
            if clocks[0].get(key) != period_ns:
                failures.append(f"clk_core {key} is {clocks[0].get(key)}, the constraints give {period_ns:g}")
    aligned = json.loads(json.dumps(grade))
    for clock in aligned.get("clocks", []):
        if clock.get("port") == "clk_core":
            base_clock = next((other for other in base.get("clocks", []) if other.get("port") == "clk_core"), {})
            for key in ("period_ns", "target_ns"):
                if key in base_clock:
                    clock[key] = base_clock[key]
    for key in sorted(set(base) | set(aligned)):
        if base.get(key) != aligned.get(key):
            failures.append(f"key {key} differs from {args.base}")

    if failures:
        for failure in failures:
            print(f"fast-design: FAIL {failure}")
        sys.exit(1)
    print(f"fast-design: {args.grade} equals {args.base} but for clk_core at {period_ns:g} ns")
    print("fast-design: passed")


if __name__ == "__main__":
    main()
