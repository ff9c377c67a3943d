#!/usr/bin/env python3
"""How often each clock gate is open, and how often each unit's flops see a clock edge.

Reads activity/activity.tcl of a `signoff run` that measured power (the
toggle rate and duty of every pin on the workload's power window) and
prints, per unit, the flip-flops, the share of them whose clock pin sees
fewer edges than the clk port (those behind a gate), and the share of the
port's edges that reach them, then each gate's open fraction. A flop is an
instance with pins CLK and Q, a gate one with GCLK. The AXI domain and the
spare cells are left out.
"""

import argparse
import re
import sys
from collections import defaultdict

LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("activity", help="activity/activity.tcl of a sign-off power run")
    parser.add_argument("--clock", default="clk", help="clock port (default clk)")
    parser.add_argument("--other-domain", nargs="*", default=["u_axi_slave", "u_axi_reset"],
                        help="units on another clock, left out (default: the AXI domain)")
    parser.add_argument("--gates", action="store_true", help="list every gate")
    args = parser.parse_args()

    pins = defaultdict(dict)
    ports = {}
    with open(args.activity) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("foreach {objects setter}"):
                break
            match = LINE.match(line.strip())
            if not match:
                sys.exit(f"{args.activity}:{number}: cannot read {line.strip()!r}")
            name, rate = match.group(1).replace("\\", ""), float(match.group(2))
            instance, dot, pin = name.rpartition(".")
            if dot and pin.isupper():
                pins[instance][pin] = rate
            else:
                ports[name] = rate
    if args.clock not in ports or ports[args.clock] <= 0:
        sys.exit(f"{args.activity}: no activity on port {args.clock}")
    clock = ports[args.clock]

    units = defaultdict(lambda: [0, 0, 0.0])
    gates = {}
    for instance, rates in pins.items():
        unit = re.split(r"[./]", instance, maxsplit=1)[0]
        if unit in args.other_domain or unit.startswith("spare_"):
            continue
        if not unit.startswith("u_"):
            unit = "top level"
        if "GCLK" in rates:
            gates[instance] = rates["GCLK"] / clock
        elif "CLK" in rates and "Q" in rates:
            fraction = rates["CLK"] / clock
            entry = units[unit]
            entry[0] += 1
            entry[1] += fraction < 0.99
            entry[2] += fraction
    if not units:
        sys.exit(f"{args.activity}: no flip-flop clocked by {args.clock}")

    total = [sum(entry[index] for entry in units.values()) for index in range(3)]
    print(f"{'unit':<20}{'flops':>8}{'gated':>9}{'edges':>9}")
    for unit in sorted(units, key=lambda name: -units[name][0]):
        flops, gated, edges = units[unit]
        print(f"{unit:<20}{flops:8d}{gated / flops:9.1%}{edges / flops:9.1%}")
    print(f"{'total':<20}{total[0]:8d}{total[1] / total[0]:9.1%}{total[2] / total[0]:9.1%}")
    if args.gates:
        print()
        print(f"{'gate':<60}{'open':>8}")
        for gate in sorted(gates):
            print(f"{gate:<60}{gates[gate]:8.1%}")


if __name__ == "__main__":
    main()
