#!/usr/bin/env python3
"""Fast model with the slow model's setup and hold, which the Liberty check must fail.

As if both corners had been loaded in the session that wrote the fast model.
"""

import re
import sys

slow_path, fast_path, out_path = sys.argv[1:4]
constraint = re.compile(r'(timing_type : (?:setup|hold)_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([^"]+)'
                        r'("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([^"]+)')


def constraints(text):
    found = {}
    for pin in re.finditer(r'pin\("([^"]+)"\)', text):
        end = text.find('pin("', pin.end())
        for match in constraint.finditer(text, pin.end(), end if end > 0 else len(text)):
            found[(pin.group(1), match.group(1).split(";")[0])] = (match.group(2), match.group(4))
    return found


slow = constraints(open(slow_path).read())
fast = open(fast_path).read()
pieces = []
position = 0
count = 0
for pin in re.finditer(r'pin\("([^"]+)"\)', fast):
    end = fast.find('pin("', pin.end())
    for match in constraint.finditer(fast, pin.end(), end if end > 0 else len(fast)):
        rise, fall = slow[(pin.group(1), match.group(1).split(";")[0])]
        pieces.append(fast[position:match.start()])
        pieces.append(match.group(1) + rise + match.group(3) + fall)
        position = match.end()
        count += 1
pieces.append(fast[position:])
open(out_path, "w").write("".join(pieces))
print(f"{count} setup and hold arcs of {fast_path} replaced by those of {slow_path}")
