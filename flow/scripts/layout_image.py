# ============================================================================
# layout_image.py : layout picture for the documents, KLayout batch
# ============================================================================

# Run as: klayout -zz -r layout_image.py -rd layout=FILE -rd image=PNG
#         -rd layers="LAYER:#RRGGBB ..." [-rd lefs="LEF ..."]
# A DEF needs the LEFs, and a GDS carries its own cells. Only the layers
# named are shown, each filled solid in its colour.

import pya

layout_file = layout
image_file  = image
lef_files   = lefs.split() if "lefs" in globals() else []
colours     = dict(entry.split(":") for entry in layers.split())

options = pya.LoadLayoutOptions()
config  = options.lefdef_config
config.lef_files       = lef_files
config.produce_routing = True
options.lefdef_config  = config

view = pya.LayoutView()
view.load_layout(layout_file, options, True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Layers by name from a DEF, by number from a GDS
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    name = node.source.split("@")[0].split(" ")[0]
    node.visible = name in colours
    if node.visible:
        colour = int(colours[name].lstrip("#"), 16)
        node.fill_color     = colour
        node.frame_color    = colour
        node.dither_pattern = 0
    view.set_layer_properties(layer, node)
    layer.next()

view.save_image(image_file, 1200, 640)
