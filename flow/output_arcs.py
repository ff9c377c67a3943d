#!/usr/bin/env python3
"""Output arcs of a timing model, rewritten from flat timing at each load point."""

import argparse
import re
import sys

TABLES = {
    "cell_rise": ("rise", 0),
    "cell_fall": ("fall", 0),
    "rise_transition": ("rise", 1),
    "fall_transition": ("fall", 1),
}


def output_pins(text):
    for match in re.finditer(r'pin\("([^"]+)"\) \{\s*direction : output;', text):
        depth = 1
        position = match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[position], 0)
            position += 1
        yield match.group(1), match.start(), position


def axis(body):
    index = re.search(r'cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\)', body)
    return [float(value) for value in index.group(1).split(",")] if index else None


# Loads
# One line an output with an arc: its name and the load of each point (pF).
def write_loads(arguments):
    text = open(arguments.liberty).read()
    for port, start, end in output_pins(text):
        loads = axis(text[start:end])
        if loads is None:
            continue
        if len(loads) != arguments.points:
            sys.exit(f"{port} has {len(loads)} load points, not {arguments.points}")
        print(port, " ".join(f"{load:.5f}" for load in loads))


# Patch
# Lines of each point's timing: PORT rise|fall max|min ARRIVAL SLEW (ns).
def patch(arguments):
    timing = {}
    for point, path in enumerate(arguments.arrivals):
        for line in open(path):
            port, transition, side, arrival, slew = line.split()
            timing.setdefault((port, transition, side), {})[point] = (float(arrival), float(slew))

    text = open(arguments.liberty).read()
    for side, path, name in (("max", arguments.late, arguments.library), ("min", arguments.early, arguments.library + "_early")):
        pieces = []
        position = 0
        for port, start, end in output_pins(text):
            body = text[start:end]
            loads = axis(body)
            if loads is not None:
                for table, (transition, field) in TABLES.items():
                    points = timing.get((port, transition, side), {})
                    if len(points) != len(loads):
                        sys.exit(f"{port} {transition} {side}: {len(points)} of {len(loads)} load points timed")
                    values = ",".join(f"{points[point][field]:.5f}" for point in range(len(loads)))
                    body = re.sub(rf'({table}\(\w+\) \{{\s*index_1\("[^"]+"\);\s*values\(")[^"]+',
                                  lambda match: match.group(1) + values, body)
            # The tables now hold the port's own net, so the top must not add it again.
            body = re.sub(r"capacitance : [\d.]+;", "capacitance : 0.0000;", body, count=1)
            pieces.append(text[position:start] + body)
            position = end
        pieces.append(text[position:])
        patched = re.sub(r"^library \(\S+\)", f"library ({name})", "".join(pieces), count=1)
        open(path, "w").write(patched)
        print(f"{path}: output arcs of {len(timing) // 4} ports at {len(arguments.arrivals)} loads, {side} arrivals")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(required=True)
    loads = commands.add_parser("loads")
    loads.add_argument("liberty")
    loads.add_argument("--points", type=int, required=True)
    loads.set_defaults(run=write_loads)
    tables = commands.add_parser("patch")
    tables.add_argument("liberty")
    tables.add_argument("arrivals", nargs="+")
    tables.add_argument("--library", required=True)
    tables.add_argument("--late", required=True)
    tables.add_argument("--early", required=True)
    tables.set_defaults(run=patch)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
