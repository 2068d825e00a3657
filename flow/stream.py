# ============================================================================
# stream.py  Routed DEF to GDS with cell and block layouts
# ============================================================================

import os
import re

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["STREAM_DEF"]
gds_file = os.environ["STREAM_GDS"]
top_name = os.environ["STREAM_TOP"]
blocks = os.environ.get("STREAM_BLOCKS", "").split()

# Cells that the kit ships without a layout
EMPTY_ALLOWED = re.compile(r"^(fakeram|fakeregfile)")

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
# Layers and options come from the kit's technology file. Every cell is read as an
# empty placeholder, so that only the GDS layouts read below fill it. The abstracts
# are still read, since a mirrored instance is placed by its abstract's size.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_folder = os.path.join(platform, "lef")
config.lef_files = ([os.path.join(lef_folder, "asap7_tech_1x_201209.lef")]
                    + [os.path.join(lef_folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
                    + sorted(os.path.join(lef_folder, name) for name in os.listdir(lef_folder)
                             if EMPTY_ALLOWED.match(name))
                    + os.environ.get("STREAM_LEFS", "").split())
config.paths_relative_to_cwd = True
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"stream: no cell {top_name} in {def_file}")

# ----------------------------------------------------------------------------
# Layouts of blocks and cells
# ----------------------------------------------------------------------------
# Hardened blocks first: each fills its placeholder and the cells inside it. The kit's
# cell libraries then fill the cells left, and skip those already filled, so no cell
# gets its shapes twice.
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
sources = blocks + [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("R", "L", "SL")]
for source in sources:
    layout.read(source, merge)
    print(f"stream: read {source}")

# Kit libraries bring cells that the design does not use
for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_top():
        layout.delete_cell_rec(cell.cell_index())

# ----------------------------------------------------------------------------
# Cells without a layout
# ----------------------------------------------------------------------------
missing = []
for cell in layout.each_cell():
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if not EMPTY_ALLOWED.match(cell.name):
            missing.append(cell.name)
if missing:
    raise RuntimeError(f"stream: {len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

layout.write(gds_file)
print(f"stream: wrote {gds_file} with {layout.cells()} cells")
