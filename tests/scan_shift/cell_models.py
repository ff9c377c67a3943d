#!/usr/bin/env python3
"""Write the kit's standard-cell models in a form that Verilator builds and schedules quickly."""

import re
import sys

# Timing checks
# Verilator drives a timing check's delayed signals for $setuphold but not for
# $recrem, which would leave every flop's delayed_RESET_B at 0 and the flop in
# reset. The specify blocks are dropped and each delayed signal is tied to its
# pin instead.
SPECIFY = re.compile(r"^\s*specify\b.*?^\s*endspecify\b[^\n]*\n", re.DOTALL | re.MULTILINE)
DELAYED = re.compile(r"^(\s*)wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", re.MULTILINE)

# Sequential primitives
# Verilator runs the kit's sequential UDPs as blocking code in its active
# region, so flops behind a longer clock path race their neighbours, and this
# netlist becomes about 500 MB of C++. Each primitive is replaced by the
# equivalent always block, with non-blocking updates in the flops. Where set
# and reset are both asserted, set wins, as in ihp_dff_sr_1.
PRIMITIVE = re.compile(r"^(\s*)(ihp_\w+)\s*\(([^;]*)\);", re.MULTILINE)
BEHAVIOUR = {
    "ihp_dff_r": ("q v clock d r xcr",
                  "always @(posedge {clock} or posedge {r})\n"
                  "  if ({r}) {q}_state <= 1'b0;\n"
                  "  else {q}_state <= {d};"),
    "ihp_dff_sr_1": ("q v clock d s r xcr",
                     "always @(posedge {clock} or posedge {s} or posedge {r})\n"
                     "  if ({s}) {q}_state <= 1'b1;\n"
                     "  else if ({r}) {q}_state <= 1'b0;\n"
                     "  else {q}_state <= {d};"),
    "ihp_latch": ("q v enable d",
                  "always_latch\n"
                  "  if ({enable}) {q}_state = {d};"),
    "ihp_latch_r": ("q v enable d r",
                    "always_latch\n"
                    "  if ({r}) {q}_state = 1'b0;\n"
                    "  else if ({enable}) {q}_state = {d};"),
}
COMBINATIONAL = {"ihp_mux2", "ihp_mux4", "ihp_mux8"}


def tie(match):
    indent = match.group(1)
    names = [name.strip() for name in match.group(2).split(",")]
    ties = "".join(f"\n{indent}assign {name} = {name[len('delayed_'):]};" for name in names)
    return match.group(0) + ties


def behaviour(match):
    indent, primitive, arguments = match.groups()
    if primitive in COMBINATIONAL:
        return match.group(0)
    if primitive not in BEHAVIOUR:
        sys.exit(f"no behaviour written for the primitive {primitive}")
    names, template = BEHAVIOUR[primitive]
    pins = dict(zip(names.split(), (argument.strip() for argument in arguments.split(","))))
    lines = [f"reg {pins['q']}_state;", *template.format(**pins).split("\n"), f"assign {pins['q']} = {pins['q']}_state;"]
    return "\n".join(indent + line for line in lines)


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()

    text = SPECIFY.sub("", text)
    text, ties = DELAYED.subn(tie, text)
    text, primitives = PRIMITIVE.subn(behaviour, text)
    if ties == 0 or primitives == 0:
        sys.exit(f"{source}: no timing-check signals or no primitives found")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
