#!/usr/bin/env python3
# ============================================================================
# move_pin.py  Planted fault: a top layout with one signal pin moved
# ============================================================================
"""Copies a DEF and moves the first signal pin's placement one track (0.144 um at
1000 units a micron, in x), so that eco_top_frozen must fail the pins."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
inside = False
signal = False
moved = None
placed = re.compile(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
with open(source) as text, open(target, "w") as out:
    for line in text:
        if line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            inside = False
        elif inside and moved is None:
            match = re.match(r"^\s*-\s+(\S+)\s", line)
            if match:
                signal = "SPECIAL" not in line
                name = match.group(1)
            if signal and placed.search(line):
                line = placed.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + 144}{m.group(3)}", line, count=1)
                moved = name
        out.write(line)
print(f"move_pin: {moved} moved one track" if moved else "move_pin: no signal pin placement found")
sys.exit(0 if moved else 1)
