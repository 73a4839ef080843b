import os
import re
import sys

import klayout.db as db

def_path, gds_path = sys.argv[1:3]
env = os.environ
design = env["DESIGN_NAME"]

# reader
# the layer map comes from the platform's technology file, and the LEF
# files are named here with full paths, because the file's own paths
# count from the DEF's folder and a miss drops the vias with only a warning
technology = db.Technology()
technology.load(env["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [env["TECH_LEF"]] + env["CELL_LEFS"].split() + env["MACRO_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(def_path, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_path} has no cell {design}")

# cells
# the LEF abstracts are emptied and filled again from the kit's GDS, so
# every cell stays an instance; the generated via cells are kept
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in env["CELL_GDS"].split():
    layout.read(path)

streamed = db.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)

# the fakeram macros have no layout in the kit and stay black boxes
black_boxes = re.compile(r"fakeram")
missing = []
for cell in streamed.each_cell():
    if cell.is_empty():
        if black_boxes.match(cell.name):
            print(f"black box {cell.name}")
        else:
            missing.append(cell.name)
orphans = [cell.name for cell in streamed.each_cell() if cell.name != design and cell.parent_cells() == 0]
if missing or orphans:
    sys.exit(f"gds: cells without layout {missing}, orphan cells {orphans}")

streamed.write(gds_path)
print(f"wrote {gds_path}: {sum(1 for _ in streamed.each_cell())} cells")
