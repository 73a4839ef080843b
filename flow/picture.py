import sys

import klayout.db as db
import klayout.lay as lay

boxes_path, png_path = sys.argv[1:3]

picture = db.Layout()
picture.dbu = 0.001
canvas = picture.create_cell("placement")
kinds = ("die", "cell", "tap", "macro")
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds)}
with open(boxes_path) as handle:
    for line in handle:
        kind, *numbers = line.split()
        numbers = [int(value) for value in numbers]
        box = db.Box(0, 0, *numbers) if kind == "die" else db.Box(*numbers)
        canvas.shapes(layers[kind]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, True)

colours = {"die": (0x000000, 1), "cell": (0x3060c0, 0), "tap": (0x30a030, 0), "macro": (0xc04020, 5)}
node = view.begin_layers()
while not node.at_end():
    properties = node.current().dup()
    colour, pattern = colours[kinds[properties.source_layer]]
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = pattern
    view.set_layer_properties(node, properties)
    node.next()

view.max_hier()
view.zoom_fit()
view.save_image(png_path, 1200, 820)
