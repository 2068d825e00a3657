# ============================================================================
# bad_handoff.py  Hand-off views with planted faults
# ============================================================================

import os
import re
import shutil
import sys

step = os.environ["BAD_STEP"]
source = os.environ["BAD_FROM"]
target = os.environ["BAD_TO"]


# The layout tool exits with 0 on sys.exit with a message, so failures exit with 1
def fail(text):
    print(f"bad_handoff: {text}", file=sys.stderr)
    sys.exit(1)


def folder(name):
    path = os.path.join(target, name)
    os.makedirs(path, exist_ok=True)
    return path


def link(name):
    path = os.path.join(target, name)
    if os.path.lexists(path):
        os.remove(path)
    os.symlink(os.path.abspath(os.path.join(source, name)), path)


# ----------------------------------------------------------------------------
# Abstract, timing views and parasitics
# ----------------------------------------------------------------------------
# The abstract loses the pin fl_valid, the typical view is the slow one renamed, and
# one capacitance of the partition's typical parasitics is doubled.
if step == "views":
    folder("lef")
    with open(os.path.join(source, "lef", "cbr_part.lef")) as good, \
            open(os.path.join(target, "lef", "cbr_part.lef"), "w") as bad:
        skip = False
        for line in good:
            if line.strip() == "PIN fl_valid":
                skip = True
            if not skip:
                bad.write(line)
            if skip and line.strip() == "END fl_valid":
                skip = False

    folder("lib")
    for corner in ("SS", "FF"):
        link(f"lib/cbr_part_{corner}.lib")
    with open(os.path.join(source, "lib", "cbr_part_SS.lib")) as good, \
            open(os.path.join(target, "lib", "cbr_part_TT.lib"), "w") as bad:
        bad.write(good.read().replace("library (cbr_part_SS)", "library (cbr_part_TT)", 1))

    folder("spef")
    for name in os.listdir(os.path.join(source, "spef")):
        if name != "cbr_part_TT.spef":
            link(f"spef/{name}")
    changed = False
    with open(os.path.join(source, "spef", "cbr_part_TT.spef")) as good, \
            open(os.path.join(target, "spef", "cbr_part_TT.spef"), "w") as bad:
        for line in good:
            match = re.match(r"^\*D_NET (\S+) ([\d.eE+-]+)$", line.rstrip("\n"))
            if match and not changed:
                line = f"*D_NET {match.group(1)} {float(match.group(2)) * 2:g}\n"
                changed = True
            bad.write(line)
    if not changed:
        fail("no net capacitance in the typical parasitics")

# ----------------------------------------------------------------------------
# Effective constraints
# ----------------------------------------------------------------------------
# The partition's functional constraints lose every output delay.
elif step == "sdc":
    folder("sdc")
    removed = 0
    with open(os.path.join(source, "sdc", "cbr_part.func.sdc")) as good, \
            open(os.path.join(target, "sdc", "cbr_part.func.sdc"), "w") as bad:
        for line in good:
            if line.startswith("set_output_delay"):
                removed += 1
                continue
            bad.write(line)
    if not removed:
        fail("no output delay in the functional constraints")

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------
# One placement of the partition is deleted from the top.
elif step == "gds":
    import klayout.db as db

    folder("gds")
    layout = db.Layout()
    layout.read(os.path.join(source, "gds", "cbr_top.gds"))
    top = layout.cell("cbr_top")
    placements = [instance for instance in top.each_inst() if instance.cell.name == "cbr_part"]
    if not placements:
        fail("no placement of cbr_part in the top")
    placements[-1].delete()
    layout.write(os.path.join(target, "gds", "cbr_top.gds"))
    link("gds/cbr_part.gds")

else:
    fail(f"unknown step {step}")
print(f"bad_handoff: {step} faults written to {target}")
