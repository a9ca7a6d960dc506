#!/usr/bin/env python3
import argparse
import json
import sys

# The ECO revision's design.json is the base revision's with clk_core at this period and target.
PERIOD_NS = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    arguments = parser.parse_args()
    designs = []
    for path in (arguments.base, arguments.eco):
        try:
            with open(path) as stream:
                designs.append(json.load(stream))
        except (OSError, ValueError) as error:
            print(f"design_copy: FAIL {path} unreadable: {error}")
            return 1
    base, eco = designs

    expected = json.loads(json.dumps(base))
    clocks = [clock for clock in expected.get("clocks", []) if clock.get("port") == "clk_core"]
    if len(clocks) != 1:
        print(f"design_copy: FAIL {arguments.base} has {len(clocks)} clk_core clocks")
        return 1
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    differing = sorted(key for key in set(expected) | set(eco) if expected.get(key) != eco.get(key))
    if differing:
        print(f"design_copy: FAIL {arguments.eco} differs from {arguments.base} with clk_core at "
              f"{PERIOD_NS} ns in: {', '.join(differing)}")
        return 1
    print(f"design_copy: PASS {arguments.eco} is {arguments.base} with clk_core at {PERIOD_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
