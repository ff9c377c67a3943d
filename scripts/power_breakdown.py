#!/usr/bin/env python3
"""Power by unit and by group, from sign-off's per-instance power table.

Reads power/instances.tsv of a `signoff run` (instance, cell, internal,
switching, leakage and total power in W) and prints two tables in mW: by
group (clock tree, flip-flops, combinational, SRAM) and by unit, where a unit
is the first level of the instance name. Clock-tree buffers carry the name
of the net they drive, so each is charged to the unit of its clock net:
the root tree, and each gated branch to the unit that holds its gate.
"""

import argparse
import re
import sys
from collections import defaultdict

TREE_NAME = re.compile(r"^(clkbuf|clkload|clock_split|clock_trim|clock_root_group|delaybuf|axi_clock)")
GATE_CELL = re.compile(r"^sg13g2_[a-z]*lgcp")
FLOP_CELL = re.compile(r"^sg13g2_(s?dfr|dl)")
SRAM_CELL = re.compile(r"^RM_IHPSG13")
UNIT_IN_TREE_NAME = re.compile(r"(u_[a-z0-9_]+)")


def group_of(instance, cell):
    if SRAM_CELL.match(cell):
        return "SRAM"
    if GATE_CELL.match(cell) or TREE_NAME.match(instance):
        return "clock tree"
    if FLOP_CELL.match(cell):
        return "flip-flops"
    return "combinational"


def unit_of(instance, group):
    if group == "clock tree" and TREE_NAME.match(instance):
        match = UNIT_IN_TREE_NAME.search(instance)
        return f"{match.group(1)} (gated tree)" if match else "root tree"
    if instance.startswith("spare_"):
        return "spare cells"
    head = re.split(r"[./]", instance, maxsplit=1)[0]
    return head if head.startswith("u_") else "top level"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--label", default="", help="title line of the tables")
    args = parser.parse_args()

    groups = defaultdict(float)
    units = defaultdict(lambda: defaultdict(float))
    rows = 0
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{args.instances}: unexpected header {header}")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{args.instances}: cannot read line {rows + 2}: {line!r}")
            instance, cell = fields[0], fields[1]
            power = float(fields[total_column]) * 1e3
            group = group_of(instance, cell)
            groups[group] += power
            units[unit_of(instance, group)][group] += power
            rows += 1
    if rows == 0:
        sys.exit(f"{args.instances}: no instances")

    total = sum(groups.values())
    order = ["clock tree", "flip-flops", "combinational", "SRAM"]
    if args.label:
        print(args.label)
    print(f"{'group':<16}{'mW':>9}{'share':>8}")
    for group in order:
        print(f"{group:<16}{groups[group]:9.2f}{groups[group] / total:8.1%}")
    print(f"{'total':<16}{total:9.2f}")
    print()
    print(f"{'unit':<28}" + "".join(f"{group:>15}" for group in order) + f"{'total':>10}")
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        values = units[unit]
        print(f"{unit:<28}" + "".join(f"{values[group]:15.2f}" for group in order) + f"{sum(values.values()):10.2f}")


if __name__ == "__main__":
    main()
