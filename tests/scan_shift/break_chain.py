#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of chain 3's first two flip-flops swapped."""

import re
import sys

INSTANCE = re.compile(r"(sg13g2_s\w+\s+(?:\\\S+|\w+)\s*\()(.*?)\);", re.DOTALL)
SCAN_PIN = re.compile(r"\.SCD\(\s*(\\\S+\s|[^\s)]+)\s*\)")


def pin(body, name):
    match = re.search(r"\." + name + r"\(\s*(\\\S+\s|[^\s)]+)\s*\)", body)
    return match.group(1).strip() if match else None


def rewire(body, net):
    return SCAN_PIN.sub(lambda _: f".SCD({net} )", body, count=1)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    instances = [(match.start(2), match.end(2), match.group(2)) for match in INSTANCE.finditer(text)]
    by_scan_input = {}
    for start, end, body in instances:
        scan_input = pin(body, "SCD")
        if scan_input is not None:
            by_scan_input.setdefault(scan_input, []).append((start, end, body))

    first = next((entry for name, entries in by_scan_input.items()
                  if re.fullmatch(r"\\?scan_in\[3\]", name) for entry in entries), None)
    if first is None:
        sys.exit(f"{source}: no flip-flop takes scan_in[3]")
    first_output = pin(first[2], "Q")
    second = by_scan_input.get(first_output, [None])[0]
    if second is None:
        sys.exit(f"{source}: nothing follows the first flip-flop of chain 3")

    # The first flop now shifts its own output, and the second takes scan_in[3].
    edits = []
    for (start, end, body), new_input in ((first, first_output), (second, pin(first[2], "SCD"))):
        edits.append((start, end, rewire(body, new_input)))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]

    with open(target, "w") as handle:
        handle.write(text)
    print(f"chain 3: scan inputs of its first two flip-flops swapped in {target}")


if __name__ == "__main__":
    main()
