# ============================================================================
# picture.py  Layout picture of a level from its GDS
# ============================================================================

import os
import re

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
gds_file = os.environ["PICTURE_GDS"]
picture_file = os.environ["PICTURE_PNG"]
top_name = os.environ["PICTURE_TOP"]
width = int(os.environ.get("PICTURE_WIDTH", "1280"))

# Cell density bins, lower bounds as a fraction of each tile's area
BINS = (0.05, 0.35, 0.55, 0.75)

# Colours, fill and frame
COLORS = {
    "die":    ("#f7f7f4", "#303030"),
    "part":   ("#e8eff8", "#1d4f91"),
    "sram":   ("#e9a23b", "#7a4a0c"),
    "edge":   ("#1d4f91", "#1d4f91"),
    "plate":  ("#ffffff", "#1d4f91"),
    "name":   ("#0d2b52", "#0d2b52"),
    "legend": ("#303030", "#303030"),
}

# Cell density ramps, the level's own cells and those inside a partition
CELL_COLORS = {
    "top":  ("#d8e0c9", "#bccaa4", "#9fb280", "#819761"),
    "part": ("#d6e2f1", "#bccfe9", "#9fb9de", "#7f9fcf"),
}

# Kit cells that hold no logic
SPARE_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
STD_CELLS = re.compile(r"_ASAP7_75t_")

# Failures raise, since the layout tool exits with 0 on sys.exit with a message
layout = db.Layout()
layout.read(gds_file)
top = layout.cell(top_name)
if top is None:
    raise RuntimeError(f"picture: no cell {top_name} in {gds_file}")
boundary = layout.find_layer(235, 0)


# Outline on the die area layer where there is one
def outline(cell):
    if boundary is not None:
        shapes = [shape.dbbox() for shape in cell.shapes(boundary).each()]
        if shapes:
            return shapes[0]
    return cell.dbbox()


die = outline(top)

# ----------------------------------------------------------------------------
# Cell sizes from the kit's abstracts
# ----------------------------------------------------------------------------
# The SRAMs have no layout in the GDS and the standard cells' layouts overhang
# their rows, so every size is taken from the LEF.
sizes = {}
lef_folder = os.path.join(platform, "lef")
for name in sorted(os.listdir(lef_folder)):
    if not name.endswith(".lef"):
        continue
    text = open(os.path.join(lef_folder, name)).read()
    for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.DOTALL | re.MULTILINE):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
        if size:
            sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))

# ----------------------------------------------------------------------------
# Placed objects
# ----------------------------------------------------------------------------
# Tiles of about two pixels at half the picture's width, where the README shows it
tile = die.width() / (width / 4)
columns = int(die.width() / tile) + 1
rows = int(die.height() / tile) + 1
density = {"top": [[0.0] * columns for _ in range(rows)], "part": [[0.0] * columns for _ in range(rows)]}

srams = []
partitions = []
cell_count = 0
unsized = set()
targets = []
for cell in layout.each_cell():
    name = cell.name
    if name.startswith("VIA") or cell.cell_index() == top.cell_index():
        continue
    if STD_CELLS.search(name) and SPARE_CELLS.match(name):
        continue
    targets.append(cell.cell_index())

iterator = db.RecursiveInstanceIterator(layout, top)
iterator.targets = targets
while not iterator.at_end():
    cell = iterator.inst_cell()
    name = cell.name
    trans = iterator.dtrans() * iterator.inst_dtrans()
    inside = "part" if iterator.path() else "top"
    if STD_CELLS.search(name) and name not in sizes:
        unsized.add(name)
    elif STD_CELLS.search(name):
        box = db.DBox(0, 0, *sizes[name]).transformed(trans)
        grid = density[inside]
        for row in range(int((box.bottom - die.bottom) / tile), int((box.top - die.bottom) / tile) + 1):
            low = max(box.bottom, die.bottom + row * tile)
            high = min(box.top, die.bottom + (row + 1) * tile)
            if high <= low or row >= rows:
                continue
            for column in range(int((box.left - die.left) / tile), int((box.right - die.left) / tile) + 1):
                left = max(box.left, die.left + column * tile)
                right = min(box.right, die.left + (column + 1) * tile)
                if right > left and column < columns:
                    grid[row][column] += (right - left) * (high - low)
        cell_count += 1
    elif name in sizes:
        srams.append(db.DBox(0, 0, *sizes[name]).transformed(trans))
    elif cell.child_instances() > 0:
        instance = iterator.current_inst_element().inst()
        partitions.append((instance.property(1) or name, outline(cell).transformed(trans)))
    iterator.next()

if unsized or not cell_count:
    raise RuntimeError(f"picture: {cell_count} standard cells placed, no size for {' '.join(sorted(unsized)) or 'none'}")

# ----------------------------------------------------------------------------
# Picture layout
# ----------------------------------------------------------------------------
# The view's own font comes in six fixed sizes in pixels, so the frame and the
# legend are laid out in pixels of the saved picture. Size 4 is 16.7 pixels a
# character and 32 pixels a line (measured), about 12 pixels high at half width.
FONT_SIZE = 4
CHARACTER = 16.7
LINE = 32
margin = die.width() * 0.01
scale = (die.width() + 2 * margin) / width
line = 1.5 * LINE * scale

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("picture")
layers = {}


def layer(name):
    if name not in layers:
        layers[name] = picture.layer(len(layers) + 1, 0, name)
    return canvas.shapes(layers[name])


def text_width(text):
    return len(text) * CHARACTER * scale


# Die and partitions
layer("die").insert(die)
for name, box in partitions:
    layer("part").insert(box)

# Cell density, one merged region for each bin
for inside in ("top", "part"):
    regions = [db.Region() for _ in BINS]
    for row in range(rows):
        for column in range(columns):
            fraction = density[inside][row][column] / (tile * tile)
            bins = [index for index, low in enumerate(BINS) if fraction >= low]
            if bins:
                box = db.DBox(die.left + column * tile, die.bottom + row * tile,
                              die.left + (column + 1) * tile, die.bottom + (row + 1) * tile) & die
                regions[bins[-1]].insert(box.to_itype(picture.dbu))
    for index, region in enumerate(regions):
        layer(f"cells_{inside}_{index}").insert(region.merged())

for box in srams:
    layer("sram").insert(box)

# Partition outlines again over the SRAMs at their edges
for name, box in partitions:
    layer("edge").insert(box)

# Partition names on a white plate at each centre
for name, box in partitions:
    centre = box.center()
    half_width = text_width(name) / 2 + 0.5 * CHARACTER * scale
    half_height = 0.6 * LINE * scale
    layer("plate").insert(db.DBox(centre.x - half_width, centre.y - half_height,
                                  centre.x + half_width, centre.y + half_height))
    label = db.DText(name, db.DTrans(centre - db.DPoint()))
    label.halign = db.HAlign.HAlignCenter
    label.valign = db.VAlign.VAlignCenter
    layer("name").insert(label)

# ----------------------------------------------------------------------------
# Legend under the die
# ----------------------------------------------------------------------------
swatch = 0.7 * LINE * scale
x = die.left
y = die.bottom - margin - line / 2


def legend_item(names, text):
    global x, y
    length = len(names) * swatch * 1.15 + 0.3 * swatch + text_width(text)
    if x > die.left and x + length > die.right:
        x = die.left
        y -= line
    for name in names:
        layer(name).insert(db.DBox(x, y - swatch / 2, x + swatch, y + swatch / 2))
        x += swatch * 1.15
    legend = db.DText(text, db.DTrans(db.DVector(x + 0.3 * swatch, y)))
    legend.valign = db.VAlign.VAlignCenter
    layer("legend").insert(legend)
    x += 0.3 * swatch + text_width(text) + 1.5 * swatch


legend_item(["die"], f"{top_name}, {die.width():.1f} x {die.height():.1f} um")
if partitions:
    legend_item(["part"], "partition")
legend_item(["sram"], "SRAM")
legend_item([f"cells_top_{index}" for index in range(len(BINS))],
            f"standard cells, {BINS[0]:.0%} to over {BINS[-1]:.0%} of the area")
if partitions:
    legend_item([f"cells_part_{index}" for index in range(len(BINS))], "in a partition")

# ----------------------------------------------------------------------------
# View
# ----------------------------------------------------------------------------
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", str(FONT_SIZE))
view.set_config("apply-text-trans", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(picture)
view.select_cell(canvas.cell_index(), index)


def show(name, fill, frame, line_width=0, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layers[name]).layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = line_width
    view.insert_layer(view.end_layers(), properties)


# Layer list order, later layers drawn over earlier ones
order = ["die", "part"]
order += [f"cells_{inside}_{index}" for inside in ("top", "part") for index in range(len(BINS))]
order += ["sram", "edge", "plate", "name", "legend"]
for name in order:
    if name not in layers:
        continue
    if name.startswith("cells_"):
        inside, index = name.split("_")[1], int(name.split("_")[2])
        color = CELL_COLORS[inside][index]
        show(name, color, color)
    else:
        fill, frame = COLORS[name]
        line_width = 2 if name in ("die", "part", "edge") else 0 if name in ("name", "legend") else 1
        show(name, fill, frame, line_width, 1 if name == "edge" else 0)

frame = db.DBox(die.left - margin, y - line / 2 - margin, die.right + margin, die.top + margin)
height = round(frame.height() / scale)
view.max_hier()
view.zoom_box(frame)
view.save_image(picture_file, width, height)
print(f"picture: {picture_file}, {width} x {height} pixels, {len(partitions)} partitions, "
      f"{len(srams)} SRAMs, {cell_count} standard cells, {os.path.getsize(picture_file)} bytes")
