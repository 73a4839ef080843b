import argparse
import os
import sys

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--max-pct", type=float, default=35.0)
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    sys.exit(f"FAIL slvt: {arguments.database} is missing")

tech = Tech()
design = Design(tech)
design.evalTclString(f"read_db {arguments.database}")
block = design.getBlock()

# physical-only cells carry no logic, so they are left out of the count
physical = ("TAPCELL", "FILLER", "DECAP")
cells = [inst.getMaster().getName() for inst in block.getInsts()
         if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(physical)]
if not cells:
    sys.exit("FAIL slvt: no standard cells in the database")
unknown = [name for name in cells if not name.endswith(("_L", "_R", "_SL", "_SRAM"))]
if unknown:
    sys.exit(f"FAIL slvt: cells of no known Vt, such as {unknown[0]}")
slvt = sum(name.endswith("_SL") for name in cells)
share = 100.0 * slvt / len(cells)
verdict = "PASS" if share <= arguments.max_pct else "FAIL"
print(f"{verdict} slvt_share_pct {share:.1f} ({slvt} of {len(cells)} cells, limit {arguments.max_pct:.0f})")
sys.exit(0 if verdict == "PASS" else 1)
