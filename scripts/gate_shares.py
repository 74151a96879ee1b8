#!/usr/bin/env python3
"""Open share of every clock gate in a sign-off power run: toggles of its output against its input."""
import argparse
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--cell", default="sg13g2_slgcp_1")
    arguments = parser.parse_args()

    rates = {}
    for line in open(arguments.activity):
        match = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    text = open(arguments.netlist).read()
    gates = re.findall(re.escape(arguments.cell) + r"\s+(\S+)\s*\((.*?)\);", text, re.S)
    if not gates or not rates:
        sys.exit("gate shares: FAIL, no gates or no activity")

    by_unit = collections.defaultdict(list)
    missing = 0
    for name, _ in gates:
        name = name.lstrip("\\")
        clock, gated = rates.get(name + ".CLK"), rates.get(name + ".GCLK")
        if clock is None or gated is None or clock == 0:
            missing += 1
            continue
        unit = re.split(r"[./]", name, maxsplit=1)[0]
        by_unit[unit if unit.startswith("u_") else "top level"].append(gated / clock)
    if missing:
        sys.exit(f"gate shares: FAIL, {missing} of {len(gates)} gates without activity on their pins")
    for unit, shares in sorted(by_unit.items()):
        print(f"gates {unit:12s} {len(shares):4d}, open for {100 * sum(shares) / len(shares):5.1f}% of their"
              f" input's edges on the mean ({100 * min(shares):.1f} to {100 * max(shares):.1f}%)")

if __name__ == "__main__":
    main()
