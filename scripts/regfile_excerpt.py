#!/usr/bin/env python3
"""Write the register-file port excerpt for the hand-off from the two port reports."""

import argparse
import os
import re
import sys
import textwrap

PORTS = ["read lane 0", "read lane 1", "read rejection", "read readout",
         "write loader", "write lane 0", "write lane 1"]
CHECKS = ["setup", "hold"]
CORNERS = {"slow": "1.08 V, 125 C", "fast": "1.32 V, -40 C"}

# regfile_ports.tcl prints this many stages of each path, the worst by delay.
SHOWN_STAGES = 3

CORNER = re.compile(r"^Corner (\w+), parasitics (.+), required slack (-?\d+\.\d+) ns$")
HEADER = re.compile(r"^port\s+check\s+slack ns\s+worst path$")
ROW = re.compile(r"^(read|write) (lane [01]|rejection|readout|loader)\s+(setup|hold)\s+(-?\d+\.\d+)  (\S+) -> (\S+)$")
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+\.\d+)$")
STAGE = re.compile(r"^  stage\s+(\d+)/(\d+)\s+delay\s+(-?\d+\.\d+)\s+arrival\s+(-?\d+\.\d+)\s+([\^v]) (\S+) (\S+)$")
VERDICT = re.compile(r"^regfile_ports (PASS|FAIL)$")


class LogError(Exception):
    pass


def figure_name(port, corner, check):
    return f"regfile_{port.replace(' ', '_')}_{corner}_{check}_slack_ns"


def read_log(path, corner):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise LogError(f"{path}: {error.strerror}")

    def fail(number, message):
        raise LogError(f"{path}:{number + 1}: {message}")

    # Tool messages and figures before the report
    number = 0
    while number < len(lines) and not lines[number].startswith("Corner "):
        number += 1
    if number == len(lines):
        raise LogError(f"{path}: no Corner line")
    match = CORNER.match(lines[number])
    if not match:
        fail(number, "unreadable Corner line")
    if match.group(1) != corner:
        fail(number, f"corner {match.group(1)}, expected {corner}")
    report = {"parasitics": match.group(2), "required": float(match.group(3)), "paths": {}}
    number += 1
    if number == len(lines) or not HEADER.match(lines[number]):
        fail(number, "no table header")
    number += 1

    # Rows, each with its figure and its worst stages
    while number < len(lines):
        line = lines[number]
        verdict = VERDICT.match(line)
        if verdict:
            report["verdict"] = verdict.group(1)
            number += 1
            break
        row = ROW.match(line)
        if not row:
            fail(number, f"unreadable line: {line!r}")
        port = f"{row.group(1)} {row.group(2)}"
        check = row.group(3)
        if (port, check) in report["paths"]:
            fail(number, f"{port} {check} given twice")
        slack = float(row.group(4))
        number += 1

        figure = FIGURE.match(lines[number]) if number < len(lines) else None
        if not figure or figure.group(1) != figure_name(port, corner, check) or float(figure.group(2)) != slack:
            fail(number, f"no matching figure after the {port} {check} row")
        number += 1

        stages = []
        while number < len(lines) and lines[number].startswith("  stage"):
            stage = STAGE.match(lines[number])
            if not stage:
                fail(number, f"unreadable stage: {lines[number]!r}")
            stages.append({"index": int(stage.group(1)), "count": int(stage.group(2)),
                           "delay": float(stage.group(3)), "arrival": float(stage.group(4)),
                           "pin": stage.group(6), "cell": stage.group(7)})
            number += 1
        if not stages:
            fail(number, f"no stages for {port} {check}")
        count = stages[0]["count"]
        if len(stages) != min(SHOWN_STAGES, count) or any(stage["count"] != count for stage in stages):
            fail(number, f"{len(stages)} stages for {port} {check}, expected {min(SHOWN_STAGES, count)}")
        indices = [stage["index"] for stage in stages]
        if indices != sorted(set(indices)) or indices[0] < 1 or indices[-1] > count:
            fail(number, f"stages of {port} {check} out of order")
        report["paths"][(port, check)] = {"slack": slack, "start": row.group(5), "end": row.group(6),
                                          "stages": stages}
    else:
        raise LogError(f"{path}: no verdict line, the report is cut short")

    if any(line.strip() for line in lines[number:]):
        fail(number, "text after the verdict")
    missing = [f"{port} {check}" for port in PORTS for check in CHECKS if (port, check) not in report["paths"]]
    if missing:
        raise LogError(f"{path}: no path for {', '.join(missing)}")
    misses = sum(path["slack"] < report["required"] for path in report["paths"].values())
    if (misses == 0) != (report["verdict"] == "PASS"):
        raise LogError(f"{path}: verdict {report['verdict']} with {misses} slacks under the required")
    return report


# reStructuredText
def literal(text):
    return f"``{text}``"


def stage_lines(stages):
    lines = [f"{stage['delay']:.3f} at {literal(stage['pin'])} ({stage['cell']}, stage {stage['index']} of "
             f"{stage['count']})" for stage in stages]
    return ["| " + line for line in lines]


def corner_section(corner, report):
    title = f"{corner.capitalize()} corner ({CORNERS[corner]})"
    parasitics = re.sub(r"from (\S+)", lambda match: "from " + literal(os.path.basename(match.group(1))),
                        report["parasitics"])
    slacks = [path["slack"] for path in report["paths"].values()]
    misses = sum(slack < report["required"] for slack in slacks)
    if misses:
        verdict = f"{misses} of the {len(slacks)} paths have less than the required slack of {report['required']:.3f} ns."
    else:
        verdict = f"Every path has at least the required slack of {report['required']:.3f} ns."
    out = [title, "=" * len(title), "",
           *textwrap.wrap(f"Parasitics {parasitics}. {verdict}", 100), "",
           ".. list-table::", "   :header-rows: 1", "   :widths: 10 6 7 24 24 29", "",
           "   * - Port", "     - Check", "     - Slack (ns)", "     - Start point", "     - End point",
           "     - Worst stages (ns)"]
    for port in PORTS:
        for check in CHECKS:
            path = report["paths"][(port, check)]
            stages = stage_lines(path["stages"])
            out += [f"   * - {port.capitalize()}", f"     - {check.capitalize()}", f"     - {path['slack']:.3f}",
                    f"     - {literal(path['start'])}", f"     - {literal(path['end'])}", f"     - {stages[0]}"]
            out += [f"       {line}" for line in stages[1:]]
    return out + [""]


def document(run, target, reports):
    title = "Register-file port timing"
    out = [f".. Generated by make {target} (scripts/regfile_excerpt.py) from the port reports of {run}; "
           "do not edit", "",
           "=" * len(title), title, "=" * len(title), "",
           "The hit register file has four read ports (lane 0, lane 1, rejection and readout) and three write",
           "ports (loader, lane 0 and lane 1), as the Units section of the Hyacinth-CF design specification",
           "describes. A read path starts at the port's select flops and passes the AND-OR read mux into the",
           "reader's operand register. A write path starts at the writer's flops and ends at the storage flops",
           "or at the clock gates of the entries it writes. The tables give the worst routed path of each port",
           f"for setup and for hold at both corners, from ``make check-regfile-ports`` on {run}.", "",
           "A stage is one cell of the path together with the wire that it drives, and the launching flop's",
           "stage starts at its clock pin. The three stages with the most delay are listed in path order, each",
           "with its delay and the cell's output pin.",
           ""]
    for corner in CORNERS:
        out += corner_section(corner, reports[corner])
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run named in the document, e.g. 'run 013, fifth ECO round'")
    parser.add_argument("--target", default="regfile-excerpt", help="make target named in the first line")
    parser.add_argument("--out", required=True, help="document to write")
    parser.add_argument("slow_log")
    parser.add_argument("fast_log")
    arguments = parser.parse_args()

    try:
        reports = {"slow": read_log(arguments.slow_log, "slow"), "fast": read_log(arguments.fast_log, "fast")}
    except LogError as error:
        print(f"regfile_excerpt: {error}", file=sys.stderr)
        return 1

    # Written only once both reports are read, so a failure leaves the old document.
    text = document(arguments.run, arguments.target, reports)
    with open(arguments.out + ".new", "w") as handle:
        handle.write(text)
    os.replace(arguments.out + ".new", arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
