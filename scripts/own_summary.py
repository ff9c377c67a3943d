#!/usr/bin/env python3
"""Summarize the own checks: one verdict and its main figures per check."""

import glob
import os
import re
import sys

FIGURE = re.compile(r"^FIGURE (\S+) (\S+)$", re.MULTILINE)
PARASITICS = re.compile(r"^Corner (\w+), parasitics (.+?)(?:, required|$)", re.MULTILINE)


def logs(work, *patterns):
    return [path for pattern in patterns for path in sorted(glob.glob(os.path.join(work, pattern)))]


def figures(work, *patterns):
    found = {}
    for path in logs(work, *patterns):
        with open(path) as handle:
            text = handle.read()
        found.update((name, float(value)) for name, value in FIGURE.findall(text))
    return found


def parasitics(work, *patterns):
    sources = set()
    for path in logs(work, *patterns):
        with open(path) as handle:
            sources.update(source for _, source in PARASITICS.findall(handle.read()))
    return f"parasitics {' and '.join(sorted(sources))}" if sources else ""


def reset_x(work):
    values = figures(work, "reset_x/*/reset_x.log")
    if "reset_x_control_samples" not in values:
        return ""
    return (f"{values['reset_x_unknown_control_samples']:.0f} of {values['reset_x_control_samples']:.0f} control "
            f"samples unknown, {values['scan_exit_macro_enable_faults']:.0f} macro enables and "
            f"{values['scan_exit_macro_write_faults']:.0f} writes at scan exit")


def scan_shift(work):
    values = figures(work, "scan_shift/scan_shift.log")
    lengths = [values[name] for name in sorted(values) if re.fullmatch(r"scan_chain_\d+_length", name)]
    if not lengths:
        return ""
    return (f"{values.get('scan_chain_flops', sum(lengths)):.0f} flip-flops in {len(lengths)} chains of "
            + " ".join(f"{length:.0f}" for length in lengths))


def clocks(work):
    values = figures(work, "clocks/clock_report_slow.log", "clocks/clock_report_fast.log")
    parts = []
    for clock in ("core_clk", "axi_clk"):
        corners = [corner for corner in ("slow", "fast") if f"clock_{clock}_{corner}_insertion_max_ns" in values]
        if corners:
            insertion = "/".join(f"{values[f'clock_{clock}_{corner}_insertion_max_ns']:.3f}" for corner in corners)
            skew = "/".join(f"{values[f'clock_{clock}_{corner}_skew_ns']:.3f}" for corner in corners)
            parts.append(f"{clock} insertion {insertion} ns, skew {skew} ns ({'/'.join(corners)})")
    offsets = [f"{values[f'clock_{corner}_axi_minus_core_mean_ns']:+.3f}" for corner in ("slow", "fast")
               if f"clock_{corner}_axi_minus_core_mean_ns" in values]
    if offsets:
        parts.append(f"axi_clk mean {'/'.join(offsets)} ns from core_clk")
    source = parasitics(work, "clocks/clock_report_slow.log", "clocks/clock_report_fast.log")
    return "; ".join(parts + ([source] if parts and source else []))


def utilization(work):
    values = figures(work, "utilization/utilization.log")
    return f"{values['utilization_pct']:.1f}% of the core" if "utilization_pct" in values else ""


def regfile_ports(work):
    values = figures(work, "regfile/regfile_ports_slow.log", "regfile/regfile_ports_fast.log")
    parts = []
    for check in ("setup", "hold"):
        slacks = {name: value for name, value in values.items() if name.endswith(f"_{check}_slack_ns")}
        if slacks:
            worst = min(slacks, key=slacks.get)
            port = worst[len("regfile_"):-len(f"_{check}_slack_ns")].replace("_", " ")
            parts.append(f"worst {check} {slacks[worst]:+.3f} ns ({port})")
    source = parasitics(work, "regfile/regfile_ports_slow.log", "regfile/regfile_ports_fast.log")
    return "; ".join(parts + ([source] if parts and source else []))


def spares(work):
    values = figures(work, "spares/spare_cells.log")
    distances = {name: value for name, value in values.items() if name.endswith("_farthest_um")}
    if not distances:
        return ""
    worst = max(distances, key=distances.get)
    kind = worst[len("spare_"):-len("_farthest_um")]
    return (f"every register within {distances[worst]:.1f} um of a free spare of each kind (farthest: {kind}), "
            f"{values.get('spare_used', 0):.0f} spares in use")


SUMMARIES = {
    "check-reset-x": reset_x,
    "check-scan-shift": scan_shift,
    "check-clocks": clocks,
    "check-utilization": utilization,
    "check-regfile-ports": regfile_ports,
    "check-spares": spares,
}


def main():
    work = sys.argv[1]
    with open(os.path.join(work, "verdicts")) as handle:
        verdicts = [line.split() for line in handle if line.strip()]
    for check, verdict in verdicts:
        figure = SUMMARIES[check](work) if check in SUMMARIES else ""
        print(f"{verdict:4} {check:20} {figure or 'no figures, see ' + check + '.log'}")


if __name__ == "__main__":
    main()
