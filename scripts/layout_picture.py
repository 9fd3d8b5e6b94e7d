#!/usr/bin/env python3
# ==========================================================================
# layout_picture.py : small PNG of the routed GDS
# ==========================================================================
"""Usage: layout_picture.py GDS PNG [WIDTH HEIGHT]"""

import sys

import klayout.lay as lay

# M8, M9 and their vias carry only the bump straps, which hide the rest
POWER_ONLY_LAYERS = {80, 81, 88, 89, 90}

gds, png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 450
height = int(sys.argv[4]) if len(sys.argv) > 4 else 650

view = lay.LayoutView()
view.load_layout(gds, 0)
view.max_hier()

layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in POWER_ONLY_LAYERS:
        properties.visible = False
        view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(png, width, height)
if view.cellviews() == 0:
    sys.exit(f"layout_picture: nothing loaded from {gds}")
