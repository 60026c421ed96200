# ============================================================================
# layout_picture.py : small PNG of a layout for the README
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

source = sys.argv[1]
picture = sys.argv[2]
platform = os.environ["PLATFORM_DIR"]

# Cell outlines and the routing layers only, so that macros, zones and the
# M7 bands stay readable at a few hundred pixels
view = lay.LayoutView()
view.load_layout(source, True)
view.load_layer_props(f"{platform}/KLayout/asap7.lyp")
view.max_hier()

# Signal layers M3, M4 and M7 only; the cell layers, fill and straps
# would cover everything else
shown = {30, 40, 70}
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    props.visible = props.source_layer in shown
    view.set_layer_properties(layers, props)
    layers.next()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.save_image(picture, 900, 620)
print(f"[INFO] {picture} written from {source}")
