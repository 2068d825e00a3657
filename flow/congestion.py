# ============================================================================
# congestion.py  Global routing congestion map as a picture
# ============================================================================

import os

import klayout.db as db
import klayout.lay as lay

map_file = os.environ["CONGESTION_MAP"]
picture = os.environ["CONGESTION_PNG"]

# Usage over capacity, by the worse of the two directions
levels = [
    (0.70, "#fff3b0", "70 to 85%"),
    (0.85, "#ffb347", "85 to 95%"),
    (0.95, "#ff5a36", "95 to 100%"),
    (1.00, "#b00020", "over 100%"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
die_layer = layout.layer(1, 0)
macro_layer = layout.layer(2, 0)
level_layers = [layout.layer(10 + index, 0) for index in range(len(levels))]


def box(values):
    x0, y0, x1, y1 = (float(value) for value in values)
    return db.DBox(x0, y0, x1, y1)


# The router counts the layers that a macro blocks as full, so bins over macros are
# left out and the macros drawn alone
counts = [0] * len(levels)
macros = []
with open(map_file) as lines:
    for line in lines:
        fields = line.split()
        if fields[0] == "die":
            top.shapes(die_layer).insert(box(fields[1:5]))
        elif fields[0] == "macro":
            macros.append(box(fields[1:5]))
            top.shapes(macro_layer).insert(macros[-1])
        elif fields[0] == "bin":
            if any(macro.contains(box(fields[1:5]).center()) for macro in macros):
                continue
            ratio = max(float(fields[5]), float(fields[6]))
            chosen = None
            for index, (threshold, _, _) in enumerate(levels):
                if ratio >= threshold:
                    chosen = index
            if chosen is not None:
                top.shapes(level_layers[chosen]).insert(box(fields[1:5]))
                counts[chosen] += 1

# Picture
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)


def show(layer, fill, frame, pattern):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)


show(1, "#ffffff", "#000000", 1)
show(2, "#9aa5b1", "#3e4c59", 0)
for number, (_, color, _) in enumerate(levels):
    show(10 + number, color, color, 0)

view.max_hier()
view.zoom_fit()
view.save_image(picture, 1200, 600)
print("congestion picture:", picture)
for (_, _, label), count in zip(levels, counts):
    print(f"bins at {label}: {count}")
