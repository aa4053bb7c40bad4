# ============================================================================
# layout_picture.py : PNG picture of a placed or routed level
# ============================================================================

# Run as klayout -zz -r scripts/layout_picture.py with PICTURE_DEF (or a
# GDS), PICTURE_LEFS (technology LEF first) and PICTURE_PNG in the
# environment. PICTURE_HIDE names layers left out (default: the power mesh).

import os

import pya

hidden = os.environ.get("PICTURE_HIDE", "M7 M8 M9 V6 V7 V8").split()
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PICTURE_LEFS"].split()
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(os.environ["PICTURE_DEF"], options, True)
view.max_hier()

# Layers left out
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current().dup()
    if properties.source.split()[0] in hidden:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

box = view.active_cellview().cell.dbbox()
height = max(100, int(width * box.height() / max(box.width(), 1e-9)))
view.zoom_box(box)
view.save_image(os.environ["PICTURE_PNG"], width, height)
