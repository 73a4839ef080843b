# Reading of a tree database by leaf (run K8's reading of K5's tree, not part
# of the flow): each register's clock latency as the project's clock check
# takes it (mean of early and late arrival, placement parasitics, one corner
# a session), averaged over the registers of each leaf driver, the latest and
# earliest leaves, a histogram of the leaf means weighted by registers, and
# the path from the pin to the three latest leaves. Run through make, which
# sets the flow's environment, as:
#   openroad -python -no_init -exit runs/K8_leaf_read.py DATABASE CORNER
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
leafs = collections.defaultdict(list)
for inst in block.getInsts():
    m = inst.getMaster()
    if m.isBlock() or m.getName().startswith("ICG"):
        continue
    for it in inst.getITerms():
        if it.getMTerm().getSigType() != "CLOCK" or it.getNet() is None:
            continue
        net = it.getNet(); d = driver(net)
        if d is None: continue
        leafs[d.getInst().getName()].append(lat(it))
def chain(name):
    inst = block.findInst(name); out = []
    while inst is not None:
        src = inst.findITerm("A") or inst.findITerm("CLK")
        y = inst.findITerm("Y") or inst.findITerm("GCLK")
        net = src.getNet()
        fan = len([t for t in y.getNet().getITerms() if t.isInputSignal()]) if y and y.getNet() else 0
        x, yy = inst.getLocation()
        out.append(f"{inst.getName()[:48]:48s} {inst.getMaster().getName()[:18]:18s} out {lat(y):6.1f} fanout {fan:3d} at {x/1000:.1f},{yy/1000:.1f}")
        d = driver(net)
        inst = d.getInst() if d is not None else None
    return out
means = sorted(((statistics.fmean(v), k, len(v)) for k, v in leafs.items()), reverse=True)
print("leaf means, latest 15")
for m_, k, n in means[:15]:
    print(f"  {m_:6.1f} {n:3d} {k}")
print("leaf means, earliest 8")
for m_, k, n in means[-8:]:
    print(f"  {m_:6.1f} {n:3d} {k}")
hist = collections.Counter(int(m_ // 5) * 5 for m_, k, n in means)
print("histogram of leaf means (weighted by registers):")
regs = collections.Counter()
for m_, k, n in means: regs[int(m_ // 5) * 5] += n
for b in sorted(regs): print(f"  {b}: {regs[b]}")
for m_, k, n in means[:3]:
    print("path of", k)
    for line in chain(k): print("   ", line)
