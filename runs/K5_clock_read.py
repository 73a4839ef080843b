# Reading of a clock tree database for run K5 (not part of the flow): each
# core_clk register's clock latency, the mean of early and late with
# placement parasitics as in the project's clock check, with the clock gate
# above it and the cells between it and the pin. It reads the flow's
# environment, so it is run through make, with a makefile that adds
#   read-clock:
#   	$(CHECK) runs/K5_clock_read.py $(DB) $(CORNER)
# as: make -f Makefile -f that.mk read-clock DB=build/varde_dpc/8_cts.odb CORNER=SS
import os, sys, statistics, collections
from openroad import Design, Tech, Timing
odb_path, corner = sys.argv[1], sys.argv[2]
os.environ["FLOW_CORNER"] = corner
tech = Tech(); design = Design(tech)
tcl = design.evalTclString
tcl(f"read_db {odb_path}"); tcl("source flow/load.tcl"); tcl(f"source {os.environ['SET_RC_TCL']}")
tcl("set_wire_rc -clock -layer M5"); tcl("set ::clock_tree_built 1"); tcl(f"read_sdc {os.environ['FUNC_SDC']}")
tcl("estimate_parasitics -placement")
timing = Timing(design); block = design.getBlock()
def lat(iterm):
    e = timing.getPinArrival(iterm, Timing.Rise, Timing.Min); l = timing.getPinArrival(iterm, Timing.Rise, Timing.Max)
    return (e + l) / 2 * 1e12
def driver(net):
    for it in net.getITerms():
        if it.isOutputSignal():
            return it
    return None
rows = []
for inst in block.getInsts():
    m = inst.getMaster()
    if m.isBlock() or m.getName().startswith("ICG"):
        continue
    for it in inst.getITerms():
        if it.getMTerm().getSigType() != "CLOCK" or it.getNet() is None:
            continue
        # walk up to the pin
        path = []
        net = it.getNet(); gate = "ungated"
        while net is not None and net.getName() not in ("core_clk", "ring_clk"):
            d = driver(net)
            if d is None:
                break
            cell = d.getInst(); name = cell.getMaster().getName()
            path.append((cell.getName(), name))
            if name.startswith("ICG") and gate == "ungated":
                gate = cell.getName()
            src = cell.findITerm("A") or cell.findITerm("CLK")
            net = src.getNet() if src else None
        root = net.getName() if net else "?"
        if root != "core_clk":
            continue
        rows.append((lat(it), inst.getName(), gate, len(path), path[0][1] if path else "", path[0][0] if path else ""))
rows.sort()
print(f"{corner}: {len(rows)} core_clk registers, min {rows[0][0]:.1f} mean {statistics.fmean(r[0] for r in rows):.1f} max {rows[-1][0]:.1f}")
levels = collections.Counter(r[3] for r in rows)
print("cells from pin to register:", dict(sorted(levels.items())))
for label, sel in (("earliest", rows[:10]), ("latest", rows[-10:])):
    print(label)
    for r in sel:
        print(f"  {r[0]:6.1f} {r[3]:2d} cells, leaf {r[4]:22s} {r[5][:50]:50s} gate {r[2][:60]}")
groups = collections.defaultdict(list)
for r in rows:
    groups[r[2]].append(r[0])
spread = sorted(((max(v) - min(v), k, len(v), min(v), max(v)) for k, v in groups.items()), reverse=True)
print("gates with the widest own spread")
for s in spread[:8]:
    print(f"  {s[0]:5.1f} ps over {s[2]:4d} registers ({s[3]:.1f} to {s[4]:.1f}) {s[1][:70]}")
late = sorted(((max(v), k, len(v)) for k, v in groups.items()), reverse=True)
print("gates with the latest register")
for s in late[:8]:
    print(f"  {s[0]:6.1f} {s[2]:4d} registers {s[1][:70]}")
