# ============================================================================
# handoff_gds.py  Hand-off GDS against the abstract and placements
# ============================================================================

import collections
import os
import re
import sys

import klayout.db as db

part_gds = os.environ["HANDOFF_PART_GDS"]
top_gds = os.environ["HANDOFF_TOP_GDS"]
lef_file = os.environ["HANDOFF_PART_LEF"]
top_def = os.environ["HANDOFF_TOP_DEF"]
part_name = os.environ.get("HANDOFF_PART", "cbr_part")
top_name = os.environ.get("HANDOFF_TOP", "cbr_top")
placements = int(os.environ.get("HANDOFF_PLACEMENTS", "4"))

failures = 0


def verdict(key, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'}  handoff/gds/{key}  {text}", flush=True)
    if not ok:
        failures += 1


for path in (part_gds, top_gds, lef_file, top_def):
    if not os.path.isfile(path):
        verdict("files", False, f"missing {path}")
        sys.exit(1)

# ----------------------------------------------------------------------------
# Abstract size and the top's placements
# ----------------------------------------------------------------------------
size = None
with open(lef_file) as lef:
    inside = False
    for line in lef:
        words = line.split()
        if words[:2] == ["MACRO", part_name]:
            inside = True
        elif inside and words[:1] == ["SIZE"]:
            size = (float(words[1]), float(words[3]))
            break
if size is None:
    verdict("lef", False, f"no size of {part_name} in {lef_file}")
    sys.exit(1)

# DEF orientations as GDS rotations and mirrors; a placement's location is the lower
# left corner of the placed outline
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FN": (2, True), "FW": (3, True), "FS": (0, True), "FE": (1, True)}
units = None
die = None
placed = {}
pattern = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(part_name)}\b.*?\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
with open(top_def) as layout:
    for line in layout:
        match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            die = [int(value) / units for value in match.groups()]
        match = pattern.match(line)
        if match:
            name, x, y, orientation = match.groups()
            placed[name] = (int(x) / units, int(y) / units, orientation)
        if line.startswith("END COMPONENTS"):
            break
verdict("def/placements", len(placed) == placements,
        f"{len(placed)} placements of {part_name} in {top_def}: {' '.join(sorted(placed))}")

# ----------------------------------------------------------------------------
# Partition GDS
# ----------------------------------------------------------------------------
def own_contents(layout, cell):
    shapes = collections.Counter()
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = collections.Counter(instance.cell.name for instance in cell.each_inst())
    return shapes, children


part_layout = db.Layout()
part_layout.read(part_gds)
tops = [cell.name for cell in part_layout.top_cells()]
verdict(f"{part_name}/top", tops == [part_name], f"top cells {tops}")
part_cell = part_layout.cell(part_name)
if part_cell is None:
    sys.exit(1)
box = part_cell.dbbox()
verdict(f"{part_name}/size", abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3
        and abs(box.width() - size[0]) < 1e-3 and abs(box.height() - size[1]) < 1e-3,
        f"outline {box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), abstract {size[0]} x {size[1]} um")
part_shapes, part_children = own_contents(part_layout, part_cell)
del part_layout

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------
top_layout = db.Layout()
top_layout.read(top_gds)
tops = [cell.name for cell in top_layout.top_cells()]
verdict(f"{top_name}/top", tops == [top_name], f"top cells {tops}")
top_cell = top_layout.cell(top_name)
if top_cell is None:
    sys.exit(1)
box = top_cell.dbbox()
verdict(f"{top_name}/size", die is not None and all(abs(a - b) < 1e-3 for a, b in
                                                     zip((box.left, box.bottom, box.right, box.top), die)),
        f"outline ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, die {die}")

# Each instance of the partition against the DEF placement of the same outline
outline = db.DBox(0, 0, size[0], size[1])
found = []
for instance in top_cell.each_inst():
    if instance.cell.name != part_name:
        continue
    transform = instance.dcplx_trans
    found.append((outline.transformed(transform), transform))
unmatched = dict(placed)
wrong = []
for placed_box, transform in found:
    match = None
    for name, (x, y, orientation) in unmatched.items():
        rotation, mirror = ORIENTATIONS.get(orientation, (None, None))
        turned = 1 if rotation in (1, 3) else 0
        expected = db.DBox(x, y, x + size[turned], y + size[1 - turned])
        corners = zip((placed_box.left, placed_box.bottom, placed_box.right, placed_box.top),
                      (expected.left, expected.bottom, expected.right, expected.top))
        if all(abs(a - b) < 1e-3 for a, b in corners) and transform.is_mirror() == mirror \
                and int(round(transform.angle / 90)) % 4 == rotation:
            match = name
            break
    if match:
        del unmatched[match]
    else:
        wrong.append(f"{transform} at {placed_box}")
verdict(f"{top_name}/placements", len(found) == len(placed) and not unmatched and not wrong,
        f"{len(found)} instances of {part_name}, {len(placed) - len(unmatched)} at their DEF placement; "
        f"not found {sorted(unmatched)}, unplaced {wrong[:2]}")

# The partition inside the top is the partition's own layout
placed_cell = top_layout.cell(part_name)
if placed_cell is None:
    verdict(f"{top_name}/{part_name}", False, f"no cell {part_name}")
else:
    shapes, children = own_contents(top_layout, placed_cell)
    shape_diff = {layer for layer in set(shapes) | set(part_shapes) if shapes[layer] != part_shapes[layer]}
    child_diff = {name for name in set(children) | set(part_children) if children[name] != part_children[name]}
    verdict(f"{top_name}/{part_name}", not shape_diff and not child_diff,
            f"{sum(shapes.values())} shapes on {len(shapes)} layers and {sum(children.values())} instances, "
            f"against {sum(part_shapes.values())} and {sum(part_children.values())} in {part_gds}; "
            f"layers that differ {sorted(shape_diff)[:3]}, cells that differ {sorted(child_diff)[:3]}")

if failures:
    print(f"handoff gds: {failures} checks failed")
    sys.exit(1)
print("handoff gds: all checks passed")
