import re
import sys

import klayout.db as kdb
import klayout.lay as lay
import odb

# window of a routed database with the router's markers, for a run
# record (make marker-picture). Signal wires are left out, because they
# hide the cells.
db_path, report_path = sys.argv[1:3]
x0, y0, x1, y1 = (float(value) for value in sys.argv[3:7])
png_path = sys.argv[7]

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
window = kdb.Box(int(x0 * dbu), int(y0 * dbu), int(x1 * dbu), int(y1 * dbu))

layout = kdb.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("window")
styles = {}


def layer(name, colour, pattern, width=1, frame=None):
    if name not in styles:
        styles[name] = (layout.layer(len(styles) + 1, 0), colour, pattern, width, frame or colour)
    return styles[name][0]


def clipped(box):
    return box & window


kinds = [("read", "#ffe066"), ("clock", "#c9a0ff"), ("repair", "#8fe3ef"), ("other", "#ffffff")]
for kind, colour in kinds:
    layer("cell " + kind, colour, 0, 1, "#000000")
layer("supply", "#556b2f", 9)
layer("clock", "#e377c2", 0)
layer("marker", "#000000", 1, 3)

# read multiplexer trees: the one-load fan-in of the butterfly's read data
read_cells = set()
pattern = re.compile(r"^u_integrator\.g_unit\\\[\d+\\\]\.u_butterfly\.(upper|lower)_data\\\[\d+\\\]$")
for net in block.getNets():
    if not pattern.match(net.getName()):
        continue
    frontier = [net]
    while frontier:
        current = frontier.pop()
        for iterm in current.getITerms():
            inst = iterm.getInst()
            master = inst.getMaster()
            if not iterm.isOutputSignal() or master.isSequential() or re.match(r"(BUF|INV|HB)", master.getName()):
                continue
            read_cells.add(inst.getName())
            for pin in inst.getITerms():
                above = pin.getNet()
                if pin.isInputSignal() and above is not None and len(above.getITerms()) == 2:
                    frontier.append(above)

# cells
for inst in block.getInsts():
    bbox = inst.getBBox()
    box = kdb.Box(bbox.xMin(), bbox.yMin(), bbox.xMax(), bbox.yMax())
    if not box.overlaps(window):
        continue
    name = inst.getName()
    master = inst.getMaster().getName()
    if name in read_cells:
        kind = "read"
    elif re.match(r"(clkbuf_|chain_clk_|split_clk_|balance_|delaybuf_)", name) or master.startswith("ICG"):
        kind = "clock"
    elif re.match(r"(load_slew|wire|rebuffer|split)\d", name):
        kind = "repair"
    else:
        kind = "other"
    top.shapes(styles["cell " + kind][0]).insert(clipped(box))

# clock wires
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.getSigType() != "CLOCK":
        continue
    walker = odb.dbWirePathItr()
    walker.begin(wire)
    while walker.getNextPath(path):
        while walker.getNextShape(shape):
            item = shape.shape
            if item.isVia():
                continue
            box = kdb.Box(item.xMin(), item.yMin(), item.xMax(), item.yMax())
            if box.overlaps(window):
                top.shapes(styles["clock"][0]).insert(clipped(box))

# supply straps, rails and via stacks
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for item in swire.getWires():
            box = kdb.Box(item.xMin(), item.yMin(), item.xMax(), item.yMax())
            if not box.overlaps(window):
                continue
            if item.isVia() or item.getTechLayer().getName() in ("M3", "M4", "M5", "M6"):
                top.shapes(styles["supply"][0]).insert(clipped(box))

# markers
minimum = int(0.05 * dbu)
count = 0
with open(report_path) as report:
    for line in report:
        found = re.match(r"\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if not found:
            continue
        left, bottom, right, upper = (int(float(value) * dbu) for value in found.groups())
        centre_x = (left + right) // 2
        centre_y = (bottom + upper) // 2
        half_x = max((right - left) // 2, minimum)
        half_y = max((upper - bottom) // 2, minimum)
        box = kdb.Box(centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)
        if box.overlaps(window):
            top.shapes(styles["marker"][0]).insert(clipped(box))
            count += 1
print(f"marker picture: {count} markers in the window")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cell_view = view.create_layout(True)
view.cellview(cell_view).layout().assign(layout)
view.cellview(cell_view).cell_name = "window"
view.clear_layers()
for name, (index, colour, dither, width, frame) in styles.items():
    properties = lay.LayerProperties()
    properties.source = f"{layout.get_info(index).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = dither
    properties.width = width
    properties.name = name
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(kdb.DBox(x0, y0, x1, y1))
view.save_image(png_path, 900, int(900 * (y1 - y0) / (x1 - x0)))
