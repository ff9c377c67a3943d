#!/usr/bin/env python3
"""List each pin of a Liberty model with the checks that its arcs give it at a top."""

import sys

from accept_liberty import read_liberty

CHECKS = {"setup_rising": ["setup"], "hold_rising": ["hold"], "rising_edge": ["output_max", "output_min"]}

for name, pin in sorted(read_liberty(sys.argv[1]).items()):
    for check in sorted({check for arc in pin["arcs"] for check in CHECKS.get(arc["type"], [])}):
        print(f"{name} {check}")
