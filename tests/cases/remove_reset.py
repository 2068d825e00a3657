# ============================================================================
# remove_reset.py  Planted fault: one register's reset removed
# ============================================================================

import re
import sys

# The assignment of the named register inside the first reset branch that holds one
# is deleted, so the register keeps whatever it held before the reset.
source, target, register = sys.argv[1], sys.argv[2], sys.argv[3]
lines = open(source).read().split("\n")
branch = re.compile(r"^\s*if\s*\(\s*!\s*\w*rst_n\s*\)\s*begin\b")
leave = re.compile(r"^\s*end\b")
assignment = re.compile(r"^\s*" + re.escape(register) + r"\s*<=")

inside = False
for number, line in enumerate(lines):
    if branch.match(line):
        inside = True
    elif inside and leave.match(line):
        inside = False
    elif inside and assignment.match(line):
        del lines[number]
        open(target, "w").write("\n".join(lines))
        print(f"Planted fault: reset of {register} removed from {source} line {number + 1} ({line.strip()})")
        break
else:
    sys.exit(f"Planted fault: no reset of {register} in {source}")
