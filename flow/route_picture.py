import sys

import klayout.lay as lay

# Picture of the routed layout: the signal layers M2 to M7, each in a
# solid colour of its own, and the cell and macro outlines (layer 235)
# as frames. The platform's layer properties draw the metals in pale
# stipples, which left an earlier picture too faint to read.
gds_path, png_path = sys.argv[1:3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.clear_layers()

metals = [(20, "#9e9e9e"), (30, "#1f77b4"), (40, "#d62728"),
          (50, "#2ca02c"), (60, "#ff7f0e"), (70, "#9467bd")]
for layer, colour in metals:
    properties = lay.LayerProperties()
    properties.source = f"{layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)

boundary = lay.LayerProperties()
boundary.source = "235/0@1"
boundary.frame_color = 0x000000
boundary.fill_color = 0x000000
boundary.dither_pattern = 1
boundary.width = 1
view.insert_layer(view.end_layers(), boundary)

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1500, 1014)
