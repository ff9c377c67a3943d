#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of chain 3's first two flip-flops swapped."""

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.DOTALL | re.MULTILINE)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.MULTILINE)

# Cells that pass their input A to X unchanged: buffers and delay cells,
# which repair puts on scan paths to fix hold in shift.
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+")


def net_name(text):
    return " ".join(text.split())


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    # Loads of each net: scan inputs, buffer inputs and assigns
    instances = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        instances[name] = (cell, pins, match.start(3), match.end(3))
        if "SCD" in pins:
            loads.setdefault(pins["SCD"], []).append(("scan", name))
        elif BUFFER.fullmatch(cell) and "A" in pins:
            loads.setdefault(pins["A"], []).append(("buffer", name))
    for target_net, driver_net in ASSIGN.findall(text):
        loads.setdefault(net_name(driver_net), []).append(("assign", net_name(target_net)))

    # The one scan input that a net reaches through buffers and assigns
    def next_flop(net):
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, name in loads.get(current, []):
                if kind == "scan":
                    found.append(name)
                elif kind == "buffer":
                    pending.append(instances[name][1].get("X", ""))
                else:
                    pending.append(name)
        if len(found) != 1:
            sys.exit(f"{source}: {net} reaches {len(found)} scan inputs, not one")
        return found[0]

    first = next_flop("scan_in[3]")
    second = next_flop(instances[first][1]["Q"])

    # The first flop now shifts its own output, and the second takes scan_in[3].
    first_input = instances[first][1]["SCD"]
    second_input = instances[second][1]["SCD"]
    edits = []
    for name, new_input in ((first, second_input), (second, first_input)):
        start, end = instances[name][2:]
        body = PIN.sub(lambda pin: f".SCD({new_input} )" if pin.group(1) == "SCD" else pin.group(0), text[start:end])
        edits.append((start, end, body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"chain 3: scan inputs of {first} and {second} swapped in {target}")


if __name__ == "__main__":
    main()
