# ============================================================================
# placed_picture.py : draws the boxes of placed_picture.tcl, KLayout batch
# ============================================================================

# Run as: klayout -zz -r placed_picture.py -rd boxes=FILE -rd image=PNG

import pya

KINDS = [
    ("die",   "#404040"),
    ("core",  "#a0a0a0"),
    ("tap",   "#e4e4e4"),
    ("cell",  "#9aa8b8"),
    ("slvt",  "#e08000"),
    ("flop",  "#3a9a3a"),
    ("gate",  "#c000c0"),
    ("macro", "#3060c0"),
    ("pin",   "#d00000"),
]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layer_of = {}
for number, (kind, colour) in enumerate(KINDS):
    layer_of[kind] = layout.layer(number, 0)

for line in open(boxes):
    kind, *corners = line.split()
    x0, y0, x1, y1 = map(int, corners)
    top.shapes(layer_of[kind]).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "placed"

# Outlines are drawn as frames, everything else filled solid.
for number, (kind, colour) in enumerate(KINDS):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0" % number
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 1 if kind in ("die", "core") else 0
    view.insert_layer(view.end_layers(), node)

view.max_hier()
view.zoom_fit()
view.save_image(image, 1200, 630)
