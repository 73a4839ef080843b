import argparse
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
import netlist

parser = argparse.ArgumentParser()
parser.add_argument("defect", choices=("slvt", "clone", "inverter", "copy", "outline", "macro", "chain", "clock"))
parser.add_argument("database")
parser.add_argument("output")
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    sys.exit(f"break_odb: {arguments.database} is missing")

# buffers are told apart by their Liberty views, which only the chain
# and clock defects need
if arguments.defect in ("chain", "clock", "copy"):
    design = netlist.open_design(arguments.database, timing=False)
else:
    from openroad import Design, Tech
    tech = Tech()
    design = Design(tech)
    design.evalTclString(f"read_db {arguments.database}")
block = design.getBlock()
db = design.getDb()
scale = block.getDbUnitsPerMicron()


def master(name):
    found = db.findMaster(name)
    if found is None:
        sys.exit(f"break_odb: no cell {name}")
    return found


def input_sinks(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def output_net(inst):
    pins = netlist.output_pins(inst)
    if len(pins) != 1 or pins[0].getNet() is None:
        sys.exit(f"break_odb: {inst.getName()} has no single driven output")
    return pins[0].getNet()


# every RVT cell to its SLVT twin
def slvt():
    swapped = 0
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not name.endswith("_R"):
            continue
        if not inst.swapMaster(master(name[:-2] + "_SL")):
            sys.exit(f"break_odb: {inst.getName()} did not take {name[:-2]}_SL")
        swapped += 1
    if swapped < 1000:
        sys.exit(f"break_odb: only {swapped} RVT cells found")
    print(f"swapped {swapped} RVT cells to SLVT")


# undo the cloning of the register with the most clones
def clone():
    clones = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"(.+)_clone\d+", inst.getName())
        if match:
            clones.setdefault(match[1], []).append(inst)
    if not clones:
        sys.exit("break_odb: no cloned register in the database")
    original_name = max(clones, key=lambda name: (len(clones[name]), name))
    original = block.findInst(original_name)
    if original is None:
        sys.exit(f"break_odb: clones of {original_name} have no original")
    target = output_net(original)

    # the clone's own scan link is closed around it
    moved = 0
    for copy in clones[original_name]:
        net = output_net(copy)
        if list(net.getBTerms()):
            sys.exit(f"break_odb: {copy.getName()} drives a port")
        scan_input = copy.findITerm("SI").getNet()
        for iterm in input_sinks(net):
            iterm.disconnect()
            if iterm.getMTerm().getName() == "SI":
                iterm.connect(scan_input)
            else:
                iterm.connect(target)
                moved += 1
        odb.dbInst_destroy(copy)
        odb.dbNet_destroy(net)
    sinks = len(input_sinks(target))
    if sinks <= 32:
        sys.exit(f"break_odb: {original_name} has only {sinks} sinks after the merge")
    print(f"merged {len(clones[original_name])} clones into {original_name}: {moved} sinks moved, {sinks} on its net")


# the copies of the register with the most clones merged back as in
# clone(), with all of its functional loads hung behind one new inverter,
# so that its own net drives only that inverter and its scan successor
def inverter():
    clones = {}
    for inst in block.getInsts():
        match = re.fullmatch(r"(.+)_clone\d+", inst.getName())
        if match:
            clones.setdefault(match[1], []).append(inst)
    if not clones:
        sys.exit("break_odb: no cloned register in the database")
    original_name = max(clones, key=lambda name: (len(clones[name]), name))
    original = block.findInst(original_name)
    if original is None:
        sys.exit(f"break_odb: clones of {original_name} have no original")
    target = output_net(original)
    stage = odb.dbInst_create(block, master("INVx2_ASAP7_75t_R"), "selftest_fanout_inverter")
    stage.findITerm("A").connect(target)
    behind = odb.dbNet_create(block, "selftest_fanout_inverter_net")
    stage.findITerm("Y").connect(behind)
    stage.setLocation(*original.getLocation())
    stage.setPlacementStatus("PLACED")

    moved = 0
    for iterm in input_sinks(target):
        if iterm.getMTerm().getName() == "SI" or iterm.getInst().getName() == stage.getName():
            continue
        iterm.disconnect()
        iterm.connect(behind)
        moved += 1
    for copy in clones[original_name]:
        net = output_net(copy)
        if list(net.getBTerms()):
            sys.exit(f"break_odb: {copy.getName()} drives a port")
        scan_input = copy.findITerm("SI").getNet()
        for iterm in input_sinks(net):
            iterm.disconnect()
            if iterm.getMTerm().getName() == "SI":
                iterm.connect(scan_input)
            else:
                iterm.connect(behind)
                moved += 1
        odb.dbInst_destroy(copy)
        odb.dbNet_destroy(net)
    direct = len(input_sinks(target))
    if direct > 2 or len(input_sinks(behind)) <= 32:
        sys.exit(f"break_odb: {original_name} drives {direct} pins and its inverter "
                 f"{len(input_sinks(behind))}, not a case for the check")
    print(f"merged {len(clones[original_name])} clones into {original_name}: {moved} pins behind one "
          f"inverter, {direct} pins on its own net")


# the first register clone takes its data from its scan neighbour's net
def copy():
    copies = sorted((inst for inst in block.getInsts()
                     if re.fullmatch(r".+_clone\d+", inst.getName()) and netlist.is_register(design, inst)),
                    key=lambda inst: inst.getName())
    if not copies:
        sys.exit("break_odb: no register clone in the database")
    target = copies[0]
    data = netlist.pin(target, "D")
    other = netlist.pin(target, "SI").getNet()
    if other is None or other.getId() == data.getNet().getId():
        sys.exit(f"break_odb: {target.getName()} has no other net to take")
    data.disconnect()
    data.connect(other)
    print(f"{target.getName()} takes its data from {other.getName()}")


# outline grown by a tenth in each direction
def outline():
    die = block.getDieArea()
    core = block.getCoreArea()
    grow_x = die.dx() // 10
    grow_y = die.dy() // 10
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + grow_x, die.yMax() + grow_y))
    block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() + grow_x, core.yMax() + grow_y))
    grown = block.getCoreArea()
    if grown.dx() * grown.dy() <= core.dx() * core.dy():
        sys.exit("break_odb: the core area did not grow")
    print(f"core {core.dx() / scale:.2f} x {core.dy() / scale:.2f} um grown to "
          f"{grown.dx() / scale:.2f} x {grown.dy() / scale:.2f} um")


# west mask bank pulled off the north edge
def macro():
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"),
                   key=lambda inst: inst.getLocation()[0])
    if not banks:
        sys.exit("break_odb: no mask bank in the database")
    bank = banks[0]
    x, y = bank.getLocation()
    status = bank.getPlacementStatus()
    bank.setPlacementStatus("PLACED")
    bank.setLocation(x, y - 20 * scale)
    bank.setPlacementStatus(status)
    if bank.getLocation()[1] != y - 20 * scale:
        sys.exit(f"break_odb: {bank.getName()} did not move")
    print(f"moved {bank.getName()} 20 um south")


# chain 0 skips 200 flops after its 100th
def chain():
    port = block.findBTerm("scan_in[0]")
    if port is None or port.getNet() is None:
        sys.exit("break_odb: no scan_in[0]")
    net = port.getNet()
    links = []
    while len(links) < 302:
        inputs = [iterm for iterm in netlist.followers(design, net) if iterm.getMTerm().getName() == "SI"]
        if len(inputs) != 1:
            sys.exit(f"break_odb: chain 0 is {len(links)} flops long here, too short to cut")
        links.append(inputs[0])
        net = netlist.pin(inputs[0].getInst(), "QN").getNet()
    kept = netlist.pin(links[99].getInst(), "QN").getNet()
    links[100].disconnect()
    links[300].disconnect()
    links[300].connect(kept)
    print(f"chain 0 goes from {links[99].getInst().getName()} to {links[300].getInst().getName()}, "
          f"skipping 200 flops")


# one core_clk leaf behind eight extra buffers
def clock():
    buffer = master("BUFx2_ASAP7_75t_L")
    leaf = None
    for inst in block.getInsts():
        if not netlist.is_register(design, inst) or netlist.clock_of(design, inst) != "core_clk":
            continue
        found = netlist.driver(netlist.pin(inst, "CLK").getNet())
        if isinstance(found, odb.dbITerm) and design.isBuffer(found.getInst().getMaster()):
            leaf = inst
            break
    if leaf is None:
        sys.exit("break_odb: no core_clk register behind a clock buffer")
    clock_pin = netlist.pin(leaf, "CLK")
    net = clock_pin.getNet()
    clock_pin.disconnect()
    x, y = leaf.getLocation()
    for number in range(8):
        stage = odb.dbInst_create(block, buffer, f"selftest_clock_delay{number}")
        stage.findITerm("A").connect(net)
        net = odb.dbNet_create(block, f"selftest_clock_delay{number}_net")
        net.setSigType("CLOCK")
        stage.findITerm("Y").connect(net)
        stage.setLocation(x, y)
        stage.setPlacementStatus("PLACED")
    clock_pin.connect(net)
    print(f"{leaf.getName()} clocked through 8 more BUFx2")


defects = {"slvt": slvt, "clone": clone, "inverter": inverter, "copy": copy, "outline": outline, "macro": macro, "chain": chain, "clock": clock}
defects[arguments.defect]()
design.writeDb(arguments.output)
