import csv
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
import netlist

env = os.environ
build = env["BUILD_DIR"]
# every register gains one more sink when the scan chain is stitched, so
# the functional sinks are held to one below the limit
limit = int(env.get("REGISTER_FANOUT_LIMIT", "32"))
budget = limit - 1
design = netlist.open_design(f"{build}/4_gplace.odb")
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def split(points, groups):
    """Recursive bisection of (x, y, item) points into groups of near-equal size."""
    if groups == 1:
        return [points]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    points = sorted(points, key=lambda point: point[axis])
    left = groups // 2
    cut = round(len(points) * left / groups)
    return split(points[:cut], left) + split(points[cut:], groups - left)


# targets
registers = [inst for inst in block.getInsts() if netlist.is_register(design, inst)]
first_stages, second_stages = netlist.reset_synchronizers(design, registers)
targets = []
for inst in registers:
    if inst.getName() in first_stages | second_stages:
        continue
    if netlist.clock_of(design, inst) != "core_clk":
        continue
    output = netlist.output_pins(inst)[0]
    count = len(netlist.sinks(design, output.getNet()))
    if count > budget:
        targets.append((inst, output, count, netlist.worst_slack_ps(design, output)))
print(f"registers {len(registers)}, reset synchronizer stages {len(first_stages | second_stages)}, "
      f"over {budget} sinks {len(targets)}")

# cloning
# the buffer and inverter tree left on a target by placement is taken
# out first, so that each copy drives its own share of the sinks
# directly. A sink that sat behind an odd number of inverters is driven
# through one new inverter for each copy (the tree's own inverter cell,
# the one nearest the register), so that every sink keeps its polarity.
rows = []
clones = []
inverters = 0


def hang(register, register_net, group, inverter_master, name):
    """Connect a group of (pin, inverted) loads to a register's net."""
    global inverters
    inverted = [load for load, flips in group if flips]
    for load, flips in group:
        if not flips:
            load.connect(register_net)
    if not inverted:
        return
    if inverter_master is None:
        raise SystemExit(f"{register.getName()}: inverted sinks but no inverter in its tree")
    inverter = odb.dbInst_create(block, inverter_master, name)
    netlist.input_pin(inverter).connect(register_net)
    inverted_net = odb.dbNet_create(block, f"{name}_net")
    netlist.output_pins(inverter)[0].connect(inverted_net)
    for load in inverted:
        load.connect(inverted_net)
    points = [netlist.location(design, load) for load in inverted]
    inverter.setOrient(register.getOrient())
    inverter.setLocation(int(sum(p[0] for p in points) / len(points) * scale),
                         int(sum(p[1] for p in points) / len(points) * scale))
    inverter.setPlacementStatus("PLACED")
    inverters += 1


for inst, output, count, slack_before in targets:
    net = output.getNet()
    repeaters = []
    loads = netlist.loads(design, net, repeaters)
    inverter_master = next((repeater.getMaster() for repeater in repeaters
                            if design.isInverter(repeater.getMaster())), None)
    repeater_nets = [netlist.output_pins(repeater)[0].getNet() for repeater in repeaters]
    for load, _ in loads:
        load.disconnect()
    for repeater in repeaters:
        odb.dbInst_destroy(repeater)
    for orphan in repeater_nets:
        if not list(orphan.getITerms()) and not list(orphan.getBTerms()):
            odb.dbNet_destroy(orphan)

    ports = [(load, flips) for load, flips in loads if isinstance(load, odb.dbBTerm)]
    points = [(*netlist.location(design, load), (load, flips)) for load, flips in loads
              if isinstance(load, odb.dbITerm)]
    groups = split(points, math.ceil(len(loads) / budget))
    here = netlist.location(design, output)
    groups.sort(key=lambda group: math.dist(here, (sum(p[0] for p in group) / len(group),
                                                   sum(p[1] for p in group) / len(group))))

    hang(inst, net, [point[2] for point in groups[0]] + ports, inverter_master,
         f"{inst.getName()}_clone0_inv")
    for number, group in enumerate(groups[1:], start=1):
        name = f"{inst.getName()}_clone{number}"
        copy = odb.dbInst_create(block, inst.getMaster(), name)
        for iterm in inst.getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                copy.findITerm(iterm.getMTerm().getName()).connect(iterm.getNet())
        copy_net = odb.dbNet_create(block, f"{net.getName()}_clone{number}")
        copy.findITerm(output.getMTerm().getName()).connect(copy_net)
        x = sum(point[0] for point in group) / len(group)
        y = sum(point[1] for point in group) / len(group)
        copy.setOrient(inst.getOrient())
        copy.setLocation(int(x * scale), int(y * scale))
        copy.setPlacementStatus("PLACED")
        hang(copy, copy_net, [point[2] for point in group], inverter_master, f"{name}_inv")
        clones.append((inst, copy, len(group), slack_before))
    rows.append((inst, None, len(groups[0]) + len(ports), slack_before))
    print(f"cloned {inst.getName()}: {count} sinks in {len(groups)} groups, "
          f"{sum(1 for _, flips in loads if flips)} of them inverted")

# slack after
design.evalTclString("estimate_parasitics -placement")
with open(f"{build}/reports/clones.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["register", "copy", "sinks", "slack_before_ps", "slack_after_ps"])
    for inst, copy, count, slack_before in rows + clones:
        target = copy if copy is not None else inst
        output = target.findITerm("QN") or netlist.output_pins(target)[0]
        slack_after = netlist.worst_slack_ps(design, output)
        writer.writerow([inst.getName(), target.getName(), count,
                         f"{slack_before:.1f}", f"{slack_after:.1f}"])
print(f"clones {len(clones)}, inverters {inverters}")

design.writeDb(f"{build}/5_clone.odb")
