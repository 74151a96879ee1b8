#!/usr/bin/env python3
"""Power of a sign-off power run by unit and by kind of cell, from its power/instances.tsv."""
import argparse
import collections
import csv
import re
import sys


def kind(instance, cell):
    if cell.startswith("RM_IHPSG13") or cell == "mud_part":
        return "macro"
    if cell == "sg13g2_slgcp_1":
        return "clock gate"
    if re.match(r"sg13g2_s?dfr", cell):
        return "register"
    if re.match(r"(clkbuf|clkload|clock_)", instance) and re.match(r"sg13g2_(buf|inv)_", cell):
        return "clock tree"
    return "logic"


def unit(instance):
    name = instance.lstrip("\\")
    if re.match(r"(clkbuf|clkload|clock_)", name):
        return "clock tree"
    head = re.split(r"[./]", name, maxsplit=1)[0]
    return re.sub(r"\[.*", "", head) if head.startswith("u_") else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances")
    parser.add_argument("--units", type=int, default=12)
    arguments = parser.parse_args()
    by_kind = collections.defaultdict(float)
    by_unit = collections.defaultdict(float)
    counts = collections.Counter()
    with open(arguments.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            power = float(row["total_w"]) * 1e3
            by_kind[kind(row["instance"], row["cell"])] += power
            by_unit[unit(row["instance"])] += power
            counts[kind(row["instance"], row["cell"])] += 1
    if not by_kind:
        sys.exit("power units: FAIL, no instances in " + arguments.instances)
    total = sum(by_kind.values())
    print(f"total {total:.2f} mW")
    for name, power in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"kind {name:12s} {counts[name]:7d} cells {power:8.2f} mW")
    for name, power in sorted(by_unit.items(), key=lambda item: -item[1])[:arguments.units]:
        print(f"unit {name:16s} {power:8.2f} mW")


if __name__ == "__main__":
    main()
