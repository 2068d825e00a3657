#!/usr/bin/env python3
# ============================================================================
# move_instances.py  Planted fault: a layout with 4% of instances moved
# ============================================================================
"""Copies a DEF and shifts every 25th placed instance of its COMPONENTS one site to
the east, so that 96% of the instances keep their place: eco_kept must fail it."""

import re
import sys

SITE = 54

source, target = sys.argv[1], sys.argv[2]
placed = re.compile(r"(\+\s+PLACED\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))")
inside = False
count = 0
moved = 0
with open(source) as text, open(target, "w") as out:
    for line in text:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and placed.search(line):
            count += 1
            if count % 25 == 0:
                line = placed.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + SITE}{m.group(3)}", line, count=1)
                moved += 1
        out.write(line)
print(f"move_instances: {moved} of {count} placed instances moved one site")
if moved == 0:
    sys.exit(1)
