# =============================================================================
# routed_image.py : PNG picture of the routed GDS
# =============================================================================

import sys

import klayout.db as db
import klayout.lay as lay

stream, picture = sys.argv[1], sys.argv[2]

# Routing layers by colour, M2 to M7, with the M9 supply straps as outlines.
# ASAP7 stream numbers: M2 20, M3 30 and so on.
colours = {20: 0x4363d8, 30: 0x3cb44b, 40: 0xf58231, 50: 0xe6194b, 60: 0x911eb4, 70: 0x42d4f4}
straps = 90
boundary = 235

layout = db.Layout()
layout.read(stream)
if layout.top_cell() is None:
    sys.exit(f"routed_image: no top cell in {stream}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(stream, False)
view.max_hier()

shown = 0
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    number = node.source_layer
    if number in colours:
        node.fill_color = node.frame_color = colours[number]
        node.dither_pattern = 0
        node.visible = True
        shown += 1
    elif number == straps:
        node.frame_color, node.dither_pattern, node.visible = 0x808080, 1, True
    elif number == boundary:
        node.frame_color, node.dither_pattern, node.visible = 0x000000, 1, True
    else:
        node.visible = False
    view.set_layer_properties(layers, node)
    layers.next()
if shown == 0:
    sys.exit(f"routed_image: no routing layer in {stream}")

view.zoom_fit()
view.save_image(picture, 600, 2300)
print(f"routed_image: {picture}")
