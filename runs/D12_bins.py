# Pin density and cell area on 2.16 um bins of the core outside the macros
# (one bin of halo round each), for a global-route database; run D12's
# reading of R9 and R10, not part of the flow. Run as:
#   openroad -python -no_init -threads 1 -exit runs/D12_bins.py DATABASE
import sys
import collections
from openroad import Design, Tech
path = sys.argv[1]
tech = Tech()
design = Design(tech)
design.readDb(path)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
step = int(2.16 * dbu)
core = block.getCoreArea()
area = collections.Counter()
pins = collections.Counter()
macro = set()
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        # bins under a macro (and its halo of one bin) are left out
        for bx in range((box.xMin() - core.xMin()) // step - 1, (box.xMax() - core.xMin()) // step + 2):
            for by in range((box.yMin() - core.yMin()) // step - 1, (box.yMax() - core.yMin()) // step + 2):
                macro.add((bx, by))
        continue
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    cx = ((box.xMin() + box.xMax()) // 2 - core.xMin()) // step
    cy = ((box.yMin() + box.yMax()) // 2 - core.yMin()) // step
    area[(cx, cy)] += (box.xMax() - box.xMin()) * (box.yMax() - box.yMin()) / dbu / dbu
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        pins[(cx, cy)] += 1
nx = (core.xMax() - core.xMin()) // step
ny = (core.yMax() - core.yMin()) // step
bins = [(x, y) for x in range(nx) for y in range(ny) if (x, y) not in macro]
bin_area = (step / dbu) ** 2
density = sorted(((pins[b] / bin_area, area[b] / bin_area, b) for b in bins), reverse=True)
def where(b):
    return (core.xMin() / dbu + b[0] * step / dbu, core.yMin() / dbu + b[1] * step / dbu)
print(f"{path}: {len(bins)} bins of {step / dbu:.2f} um outside the macros")
for d, a, b in density[:6]:
    print(f"  bin at x {where(b)[0]:.2f}, y {where(b)[1]:.2f}: {d:.1f} pins per um2, cell area {a:.2f}")
print(f"  bins over 20 pins per um2: {sum(d > 20 for d, a, b in density)}")
median = density[len(density) // 2][0]
print(f"  median {median:.1f}, 99th percentile {density[len(density) // 100][0]:.1f} pins per um2")
target = min(bins, key=lambda b: abs(where(b)[0] - 131.76) + abs(where(b)[1] - 66.96))
print(f"  bin at x {where(target)[0]:.2f}, y {where(target)[1]:.2f}: {pins[target] / bin_area:.1f} pins per um2, cell area {area[target] / bin_area:.2f}")
