import argparse
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("floorplan", help="database after floorplan, before taps")
parser.add_argument("placed", help="placed database")
parser.add_argument("--target-pct", type=float, default=56.0)
parser.add_argument("--tolerance-pct", type=float, default=2.0)
parser.add_argument("--max-density-pct", type=float, default=70.0)
arguments = parser.parse_args()
for path in (arguments.floorplan, arguments.placed):
    if not os.path.isfile(path):
        sys.exit(f"FAIL utilization: {path} is missing")

keep = []


def figures(path):
    tech = Tech()
    design = Design(tech)
    keep.append((tech, design))
    design.evalTclString(f"read_db {path}")
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale
    cells = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            macros += area
        elif not master.getName().startswith(("FILLER", "DECAP")):
            cells += area
    if core_area <= 0 or macros <= 0:
        sys.exit(f"FAIL utilization: {path} has no core or no macros")
    return core_area, cells, macros


core_area, cells, macros = figures(arguments.floorplan)
start = 100 * (cells + macros) / core_area
core_area, cells, macros = figures(arguments.placed)
placed = 100 * (cells + macros) / core_area
density = 100 * cells / (core_area - macros)

misses = []
if abs(start - arguments.target_pct) > arguments.tolerance_pct:
    misses.append(f"starting utilization {start:.1f}% is not within {arguments.tolerance_pct}% of "
                  f"{arguments.target_pct}%")
if density > arguments.max_density_pct:
    misses.append(f"placed cell density {density:.1f}% is over {arguments.max_density_pct}%")
for miss in misses:
    print(f"  {miss}")
verdict = "FAIL" if misses else "PASS"
print(f"{verdict} utilization_start_pct {start:.1f}, utilization_placed_pct {placed:.1f}, "
      f"cell_density_placed_pct {density:.1f} (core {core_area:.0f} um2, cells {cells:.0f} um2, "
      f"macros {macros:.0f} um2)")
sys.exit(1 if misses else 0)
