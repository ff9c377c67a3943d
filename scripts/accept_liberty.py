#!/usr/bin/env python3
"""Compare a block's Liberty timing model with the flat timing of its netlist."""

import argparse
import re
import sys

GROUPS = [
    ("hit link", re.compile(r"hit_")),
    ("result link", re.compile(r"res_")),
    ("AXI", re.compile(r"s_axi_")),
    ("scan", re.compile(r"scan_|test_mode")),
    ("resets", re.compile(r"(axi_)?rst_n$")),
    ("clocks", re.compile(r"(axi_)?clk$")),
]

# The flat timing names each check's clock and the model its port.
CLOCK_PORTS = {"core_clk": "clk", "axi_clk": "axi_clk"}


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    return "other"


# Liberty reader
# Only what write_timing_model writes is read: pins, their timing groups,
# scalar constraints and one-dimensional tables over the load.
def read_liberty(path):
    text = open(path).read()
    pins = {}
    for match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        name = match.group(1)
        body = block_at(text, match.end())
        direction = re.search(r"direction\s*:\s*(\w+)", body).group(1)
        arcs = []
        for timing in re.finditer(r"timing\(\)\s*\{", body):
            arc = block_at(body, timing.end())
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', arc)
            kind = re.search(r"timing_type\s*:\s*(\w+)", arc).group(1)
            tables = {}
            for table in re.finditer(r"(\w+)\((\w+)\)\s*\{", arc):
                content = block_at(arc, table.end())
                index = re.search(r'index_1\("([^"]+)"\)', content)
                values = [float(v) for v in re.search(r'values\("([^"]+)"\)', content).group(1).split(",")]
                loads = [float(v) for v in index.group(1).split(",")] if index else None
                tables[table.group(1)] = (loads, values)
            arcs.append({"related": related.group(1) if related else None, "type": kind, "tables": tables})
        pins[name] = {"direction": direction, "arcs": arcs}
    return pins


def block_at(text, start):
    depth = 1
    position = start
    while depth:
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        position += 1
    return text[start:position - 1]


def interpolate(loads, values, load):
    for index in range(len(loads) - 1):
        if load <= loads[index + 1] or index == len(loads) - 2:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[0]


# Flat figures
# Lines of the flat run: setup|hold PORT rise|fall CLOCK VALUE, output PORT
# rise|fall CLOCK max|min LOAD(pF) VALUE, tree PORT min|max VALUE.
# Setup and hold are kept for each clock, since in shift mode a reset reaches
# registers of both clocks.
def read_flat(path):
    checks = {}
    outputs = {}
    trees = {}
    for line in open(path):
        fields = line.split()
        if fields[0] in ("setup", "hold"):
            key = (fields[0], fields[1], fields[2], CLOCK_PORTS.get(fields[3], fields[3]))
            checks[key] = max(checks.get(key, float("-inf")), float(fields[4]))
        elif fields[0] == "output":
            key = (fields[1], fields[2], fields[4])
            value = float(fields[6])
            pick = max if fields[4] == "max" else min
            previous = outputs.get(key, (float(fields[5]), value))[1]
            outputs[key] = (float(fields[5]), pick(previous, value))
        elif fields[0] == "tree":
            trees[(fields[1], fields[2])] = float(fields[3])
    return checks, outputs, trees


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("flat")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--early", action="store_true", help="the early model, whose outputs give the earliest arrival")
    arguments = parser.parse_args()

    pins = read_liberty(arguments.liberty)
    checks, outputs, trees = read_flat(arguments.flat)
    tolerance = arguments.tolerance
    worst = {}
    early = {}
    misses = []

    def compare(rule, port, detail, model, flat, clock=None):
        difference = model - flat
        key = (group_of(port), rule)
        if key not in worst or abs(difference) > abs(worst[key][0]):
            worst[key] = (difference, port, detail)
        if abs(difference) > tolerance:
            against = f" against {clock}" if clock else ""
            misses.append(f"FAIL {rule} {port} {detail}{against}: model {model:.5f} ns, flat {flat:.5f} ns")

    # Setup and hold of the inputs
    for port, pin in sorted(pins.items()):
        if pin["direction"] != "input":
            continue
        modelled = set()
        for arc in pin["arcs"]:
            rule = {"setup_rising": "setup", "hold_rising": "hold"}.get(arc["type"])
            if rule is None:
                continue
            clock = arc["related"]
            modelled.add((rule, clock))
            for transition in ("rise", "fall"):
                model = arc["tables"][f"{transition}_constraint"][1][0]
                flat = checks.get((rule, port, transition, clock))
                if flat is None:
                    misses.append(f"FAIL {rule} {port} {transition} against {clock}: "
                                  "in the model, not in the flat timing")
                    continue
                compare(rule, port, transition, model, flat, clock)
        for rule, clock in sorted({(k[0], k[3]) for k in checks if k[1] == port} - modelled):
            misses.append(f"FAIL {rule} {port} against {clock}: in the flat timing, not in the model")

    # Clock-to-output at the constraints' load, read from the table by linear
    # interpolation between its two neighbouring loads
    side, rule = ("min", "early_clock_to_output") if arguments.early else ("max", "clock_to_output")
    for port, pin in sorted(pins.items()):
        if pin["direction"] != "output":
            continue
        arcs = [arc for arc in pin["arcs"] if arc["type"] == "rising_edge"]
        measured = {key[1:]: value for key, value in outputs.items() if key[0] == port}
        if not arcs:
            if measured:
                misses.append(f"FAIL {rule} {port}: in the flat timing, not in the model")
            continue
        for arc in arcs:
            for transition in ("rise", "fall"):
                flat = measured.get((transition, side))
                soon = measured.get((transition, "min"))
                if flat is None:
                    misses.append(f"FAIL {rule} {port} {transition}: not in the flat timing")
                    continue
                load = flat[0]
                model = interpolate(*arc["tables"][f"cell_{transition}"], load)
                compare(rule, port, f"{transition} at {load * 1000:g} fF", model, flat[1])
                key = group_of(port)
                if soon is not None and (key not in early or model - soon[1] > early[key][0]):
                    early[key] = (model - soon[1], port, f"{transition} at {load * 1000:g} fF")

    # Clock tree arrivals at the rising edge
    for port, pin in sorted(pins.items()):
        for arc in pin["arcs"]:
            side = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}.get(arc["type"])
            if side is None:
                continue
            flat = trees.get((port, side))
            if flat is None:
                misses.append(f"FAIL clock_tree {port} {side}: not in the flat timing")
                continue
            model = arc["tables"]["cell_rise"][1][0]
            compare("clock_tree", port, side, model, flat)

    print(f"Corner {arguments.corner}, tolerance {tolerance * 1000:.0f} ps, model less flat timing")
    print(f"{'Group':<12} {'Check':<21} {'Worst (ps)':>10}  Port")
    for (group, rule), (difference, port, detail) in sorted(worst.items()):
        print(f"{group:<12} {rule:<21} {difference * 1000:>10.1f}  {port} {detail}")
        label = group.replace(" ", "_")
        print(f"FIGURE liberty_{arguments.corner}_{label}_{rule}_ps {difference * 1000:.1f}")
    print("Early clock-to-output: the model's arc less the flat early arrival (hold optimism at a top that reads it)")
    for group, (difference, port, detail) in sorted(early.items()):
        print(f"{group:<12} {'early_output':<21} {difference * 1000:>10.1f}  {port} {detail}")
    for miss in misses:
        print(miss)
    print(f"accept_liberty {'FAIL' if misses else 'PASS'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
