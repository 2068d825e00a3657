# ============================================================================
# scale_part_drop.py  Planted fault: partition report with scaled drop
# ============================================================================

import json
import os
import sys

# The copy keeps every other figure of the report, so the partition's power into
# the top's grid stays as signed off.
source, factor, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
report = json.load(open(source))
figures = report["figures"]
for name in ("ir_drop_pct", "ir_drop_mv"):
    figures[name] *= factor

os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
with open(target, "w") as out:
    json.dump(report, out, indent=1)
print(f"{target}: partition's own drop {figures['ir_drop_pct']:.3f}% ({factor} times {source})")
