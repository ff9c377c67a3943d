#!/usr/bin/env python3
"""Write the SRAM enable taps of a netlist as SystemVerilog for the reset testbench."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)", re.MULTILINE)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "function", "task"}


def modules_of(text):
    bodies = {}
    starts = list(MODULE.finditer(text))
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        bodies[match.group(1)] = text[match.end():end]
    return bodies


def reference(name):
    # An escaped identifier needs its closing space before the next dot.
    return name + " " if name.startswith("\\") else name


def walk(bodies, module, path, found):
    for match in INSTANCE.finditer(bodies[module]):
        master, name = match.groups()
        if master in KEYWORDS:
            continue
        if master.startswith("RM_IHPSG13_"):
            found.append((path + [name], master))
        elif master in bodies:
            walk(bodies, master, path + [name], found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="hyacinth_cf")
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--expect", type=int, default=6)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        bodies = modules_of(handle.read())
    if arguments.top not in bodies:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    found = []
    walk(bodies, arguments.top, [arguments.instance], found)
    if len(found) != arguments.expect:
        sys.exit(f"{arguments.netlist}: {len(found)} SRAM macros found, {arguments.expect} expected")

    print(f"localparam int MACROS = {len(found)};")
    print("wire [MACROS-1:0] macro_enable;")
    print("wire [MACROS-1:0] macro_write;")
    print("string macro_name [MACROS];")
    for index, (path, master) in enumerate(found):
        tap = ".".join(reference(part) for part in path)
        label = ".".join(part.lstrip("\\") for part in path[1:])
        print(f"assign macro_enable[{index}] = {tap}.A_MEN;")
        print(f"assign macro_write[{index}] = {tap}.A_WEN;")
        print(f'initial macro_name[{index}] = "{label}";')


if __name__ == "__main__":
    main()
