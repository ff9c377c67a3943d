#!/usr/bin/env python3
"""Damaged copy of the abstract LEF, which the LEF check must fail.

hit_data[0] is moved to the east edge, the Metal4 obstructions are dropped
and VDD gets a TopMetal2 strap.
"""

import re
import sys

source, out = sys.argv[1:3]
text = open(source).read()
width = float(re.search(r"SIZE (\S+) BY", text).group(1))

# Pin side
pin = re.search(r"(  PIN hit_data\[0\]\n.*?RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)", text, re.S)
x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
moved = f"{width - (x1 - x0):.3f} {y0:.3f} {width:.3f} {y1:.3f}"
text = text[:pin.start(2)] + moved + text[pin.end(5):]

# Obstruction
text = re.sub(r"\n    LAYER Metal4 ;(\n\s+RECT[^;]*;)*", "", text, count=1)

# TopMetal2
text = re.sub(r"(  PIN VDD\n.*?PORT\n)", r"\1      LAYER TopMetal2 ;\n        RECT  20 20 30 1400 ;\n", text, count=1,
              flags=re.S)
open(out, "w").write(text)
