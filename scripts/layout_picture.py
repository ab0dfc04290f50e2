#!/usr/bin/env python3
"""Small picture of the routed layout from the GDS, fill left out."""
import sys

import klayout.db as kdb
import klayout.lay as lay

# Layers drawn, bottom up: (layer, datatype, colour)
# TopMetal1 and TopMetal2 carry the power grid across the whole core and are left out.
LAYERS = [
    (10, 0, 0x3c78d8),
    (30, 0, 0x6aa84f),
    (50, 0, 0xe69138),
    (67, 0, 0xa64d79),
    (39, 0, 0x444444),
]

gds, png = sys.argv[1], sys.argv[2]
view = lay.LayoutView()
view.load_layout(gds, True)
view.clear_layers()
for layer, datatype, colour in LAYERS:
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("background-color", "#ffffff")
view.max_hier()
view.zoom_fit()
view.save_image(png, 900, 900)
