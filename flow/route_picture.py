import os
import sys

import klayout.lay as lay

gds_path, png_path = sys.argv[1:3]

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds_path, True)
view.load_layer_props(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp"))

# signal layers only, so the wires are not buried under the cells or
# the M8 and M9 straps
shown = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    properties.visible = properties.source_layer in shown
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1500, 1014)
