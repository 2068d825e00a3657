# ============================================================================
# swap_gate_inputs.py  Planted fault: one gate's inputs swapped
# ============================================================================

import re
import sys

# The first AO21 of the netlist whose A1 and B nets differ has them swapped. The cell
# gives A1 & A2 | B, so with A2 low the output follows A1 in place of B.
CELL = re.compile(r"^\s*(AO21x\w+)\s+(\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = r"\.{}\(([^()]*)\)"

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

for match in CELL.finditer(text):
    pins = match.group(3)
    first = re.search(PIN.format("A1"), pins)
    second = re.search(PIN.format("B"), pins)
    if not first or not second or first.group(1).strip() == second.group(1).strip():
        continue
    low, high = sorted((first, second), key=lambda pin: pin.start(1))
    swapped = (pins[:low.start(1)] + high.group(1) + pins[low.end(1):high.start(1)]
               + low.group(1) + pins[high.end(1):])
    start, end = match.span(3)
    open(target, "w").write(text[:start] + swapped + text[end:])
    print(f"Planted fault: {match.group(1)} {match.group(2)} with A1 ({first.group(1).strip()}) "
          f"and B ({second.group(1).strip()}) swapped")
    break
else:
    sys.exit("Planted fault: no AO21 cell with two distinct inputs")
