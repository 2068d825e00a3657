# ============================================================================
# picture.py  Layout picture of a level from its GDS
# ============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
gds_file = os.environ["PICTURE_GDS"]
picture = os.environ["PICTURE_PNG"]
top_name = os.environ["PICTURE_TOP"]
width = int(os.environ.get("PICTURE_WIDTH", "1400"))

# Metal layers by GDS number, colour and hatch, so that lower layers show through
# upper ones; M1 and the vias are left out
METALS = [
    (20, "#9ecae1", 2), (30, "#4292c6", 5), (40, "#41ab5d", 9), (50, "#fd8d3c", 5),
    (60, "#e31a1c", 9), (70, "#88419d", 5), (80, "#525252", 1), (90, "#252525", 1),
]
MACRO_LAYER = (1000, 0)

layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)

# ----------------------------------------------------------------------------
# SRAM outlines
# ----------------------------------------------------------------------------
# The kit's SRAMs have no layout, so their outlines come from their abstracts and are
# drawn on a layer of the picture alone.
sizes = {}
lef_folder = os.path.join(platform, "lef")
for name in os.listdir(lef_folder):
    if re.match(r"^(fakeram|fakeregfile)", name):
        text = open(os.path.join(lef_folder, name)).read()
        found = re.search(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.DOTALL | re.MULTILINE)
        if found:
            sizes[found.group(1)] = (float(found.group(2)), float(found.group(3)))

macro_layer = layout.layer(*MACRO_LAYER)
outlines = 0
for cell_name, (macro_width, macro_height) in sizes.items():
    cell = layout.cell(cell_name)
    if cell is None:
        continue
    box = db.DBox(0, 0, macro_width, macro_height)
    for instance in cell.each_parent_inst():
        parent = layout.cell(instance.parent_cell_index())
        parent.shapes(macro_layer).insert(box.transformed(instance.child_inst().dcplx_trans))
        outlines += 1

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell(top_name).cell_index(), index)


def show(number, datatype, color, pattern):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number}/{datatype}@1"
    properties.fill_color = int(color[1:], 16)
    properties.frame_color = int(color[1:], 16)
    properties.dither_pattern = pattern
    properties.transparent = True
    view.insert_layer(view.end_layers(), properties)


show(MACRO_LAYER[0], MACRO_LAYER[1], "#9aa5b1", 0)
for number, color, pattern in METALS:
    show(number, 0, color, pattern)

view.max_hier()
view.zoom_fit()
box = top.dbbox()
height = max(200, int(width * box.height() / box.width()))
view.save_image(picture, width, height)
print(f"picture: {picture}, {width} x {height} pixels, {outlines} SRAM outlines, {os.path.getsize(picture)} bytes")
