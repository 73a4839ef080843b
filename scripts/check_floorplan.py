import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--chains", type=int, default=8, help="0 before stitching")
parser.add_argument("--halo-um", type=float, default=1.08)
parser.add_argument("--corridor-um", type=float, default=13.0)
parser.add_argument("--balance-pct", type=float, default=2.0)
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    sys.exit(f"FAIL floorplan: {arguments.database} is missing")
for name in ("SS_LIBS", "MACRO_LIBS"):
    if name not in os.environ:
        sys.exit(f"FAIL floorplan: {name} is not set (run through make)")

import odb
import netlist

design = netlist.open_design(arguments.database, timing=False)
block = design.getBlock()
scale = block.getDbUnitsPerMicron()
misses = []


def miss(text):
    misses.append(text)
    print(f"  miss: {text}")


def box_um(box):
    return (box.xMin() / scale, box.yMin() / scale, box.xMax() / scale, box.yMax() / scale)


core = box_um(block.getCoreArea())
die = box_um(block.getDieArea())
print(f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, core {core[2] - core[0]:.2f} x "
      f"{core[3] - core[1]:.2f} um")

# macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
expected = {"fakeram_256x128": 4, "fakeram_256x64": 4, "fakeram7_256x32": 1}
found = {}
for inst in macros:
    found[inst.getMaster().getName()] = found.get(inst.getMaster().getName(), 0) + 1
if found != expected:
    miss(f"macros {found}, expected {expected}")
grid = int(round(block.getTech().getManufacturingGrid()))
outlines = {}
for inst in macros:
    name = inst.getName()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        miss(f"{name} is {inst.getPlacementStatus()}, not fixed")
    x, y = inst.getLocation()
    if grid and (x % grid or y % grid):
        miss(f"{name} is off the manufacturing grid")
    outline = box_um(inst.getBBox())
    outlines[name] = outline
    if outline[0] < core[0] - 1e-6 or outline[1] < core[1] - 1e-6 \
            or outline[2] > core[2] + 1e-6 or outline[3] > core[3] + 1e-6:
        miss(f"{name} leaves the core")
names = sorted(outlines)
for first in range(len(names)):
    for second in range(first + 1, len(names)):
        a, b = outlines[names[first]], outlines[names[second]]
        if a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6:
            miss(f"{names[first]} overlaps {names[second]}")


def pin_box(inst, pin_name):
    iterm = inst.findITerm(pin_name)
    return box_um(iterm.getBBox())


def pin_side(inst):
    outline = outlines[inst.getName()]
    clock_pin = pin_box(inst, "clk")
    centre = (clock_pin[0] + clock_pin[2]) / 2
    return "west" if abs(centre - outline[0]) < abs(centre - outline[2]) else "east"


def read_pins_low(inst):
    return pin_box(inst, "rd_out[0]")[1] < pin_box(inst, "addr_in[0]")[1]


# macro rows and orientation
# a bank's pin edge must face its partner across a channel, and the
# read data pins must face the logic (up for tile banks, down for mask)
middle = (core[0] + core[2]) / 2
for master, edge, half, channel, read_low in (("fakeram_256x128", "north", "west", (11.0, 14.0), True),
                                              ("fakeram_256x64", "south", "east", (11.0, 14.0), False)):
    banks = sorted((inst for inst in macros if inst.getMaster().getName() == master),
                   key=lambda inst: outlines[inst.getName()][0])
    for inst in banks:
        outline = outlines[inst.getName()]
        # the flipped tile banks stand half an M4 pitch (24 nm) above the
        # edge so that their pins lie on the M4 tracks
        flush = abs(outline[3] - core[3]) < 0.01 if edge == "north" else abs(outline[1] - core[1]) < 0.025
        if not flush:
            miss(f"{inst.getName()} is not on the {edge} core edge")
        if (half == "west" and outline[2] > middle) or (half == "east" and outline[0] < middle):
            miss(f"{inst.getName()} is not in the {half} half")
        if read_pins_low(inst) != read_low:
            miss(f"{inst.getName()} ({inst.getOrient()}) has its read pins facing away from the logic")
    for pair in range(len(banks) // 2):
        left, right = banks[2 * pair], banks[2 * pair + 1]
        gap = outlines[right.getName()][0] - outlines[left.getName()][2]
        if pin_side(left) != "east" or pin_side(right) != "west":
            miss(f"{left.getName()} and {right.getName()} do not face their channel")
        if not channel[0] <= gap <= channel[1]:
            miss(f"channel between {left.getName()} and {right.getName()} is {gap:.2f} um")
        print(f"pair {left.getName()} ({left.getOrient()}) {gap:.2f} um {right.getName()} ({right.getOrient()})")
for inst in macros:
    if inst.getMaster().getName() == "fakeram7_256x32":
        outline = outlines[inst.getName()]
        if abs(outline[2] - core[2]) > 0.01 or abs(outline[3] - core[3]) > 0.01:
            miss(f"{inst.getName()} is not in the north-east corner")
        if pin_side(inst) != "west":
            miss(f"{inst.getName()} pins do not face the core")
mask_east = max((outlines[inst.getName()][2] for inst in macros
                 if inst.getMaster().getName() == "fakeram_256x128"), default=0)
tile_west = min((outlines[inst.getName()][0] for inst in macros
                 if inst.getMaster().getName() == "fakeram_256x64"), default=0)
corridor = tile_west - mask_east
print(f"corridor {corridor:.2f} um")
if corridor < arguments.corridor_um:
    miss(f"corridor between the macro rows is {corridor:.2f} um")

# keep-outs
# no standard cell may sit in a macro's halo
halo = arguments.halo_um
crowded = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    cell = box_um(inst.getBBox())
    for outline in outlines.values():
        if cell[0] < outline[2] + halo - 1e-6 and outline[0] - halo < cell[2] - 1e-6 \
                and cell[1] < outline[3] + halo - 1e-6 and outline[1] - halo < cell[3] - 1e-6:
            crowded += 1
            break
if crowded:
    miss(f"{crowded} cells inside a macro halo of {halo} um")
unplaced = sum(1 for inst in block.getInsts() if not inst.isPlaced())
if unplaced:
    miss(f"{unplaced} instances are not placed")

# pin sides
sides = [(r"core_clk|core_rst_n|ring_rst_n|scan_.*", "south"), (r"pix_.*", "west"),
         (r"mom_.*|phase_.*", "east"), (r"ring_.*", "north")]
lane_order = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()}
        if layers != {"M9"}:
            miss(f"supply pin {name} on {sorted(layers)}, expected M9")
        continue
    pins = list(bterm.getBPins())
    if not pins:
        miss(f"port {name} has no pin")
        continue
    shape = box_um(pins[0].getBBox())
    layer = pins[0].getBoxes()[0].getTechLayer()
    if layer.getRoutingLevel() > 7:
        miss(f"port {name} on {layer.getName()}, above M7")
    x, y = (shape[0] + shape[2]) / 2, (shape[1] + shape[3]) / 2
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    side = min(distances, key=distances.get)
    wanted = next((edge for pattern, edge in sides if re.fullmatch(pattern, name)), None)
    if wanted is None:
        miss(f"port {name} has no assigned side")
    elif side != wanted:
        miss(f"port {name} is on the {side} edge, expected {wanted}")
    match = re.fullmatch(r"pix_data\[(\d+)\]", name)
    if match:
        lane_order.append((int(match[1]), y))
lane_order.sort()
if any(later[1] <= earlier[1] for earlier, later in zip(lane_order, lane_order[1:])):
    miss("pix_data pins are not in lane order from south to north")

# routing layers
# every layer setting of the flow must stop at M7
settings = 0
for path in glob.glob(os.path.join(os.path.dirname(__file__), "..", "flow", "*")):
    if not os.path.isfile(path):
        continue
    with open(path, errors="replace") as handle:
        for line in handle:
            for top in re.findall(r"-(?:signal|clock)\s+M\d+-M(\d+)", line):
                settings += 1
                if int(top) > 7:
                    miss(f"{os.path.basename(path)} routes up to M{top}")
if not settings:
    miss("no routing layer setting found in the flow")
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    shapes = odb.dbWireShapeItr()
    shapes.begin(net.getWire())
    shape = odb.dbShape()
    while shapes.next(shape):
        layer = shape.getTechLayer()
        if layer is not None and layer.getRoutingLevel() > 7:
            miss(f"net {net.getName()} has a wire on {layer.getName()}")
            break

# scan chains
registers = [inst for inst in block.getInsts() if netlist.is_register(design, inst)]
if arguments.chains:
    domain = {inst.getName(): netlist.clock_of(design, inst) for inst in registers}
    first_stages = set(netlist.synchronizers(design, registers, domain))
    unscanned = [inst.getName() for inst in registers if inst.findITerm("SI") is None]
    if unscanned:
        miss(f"{len(unscanned)} flops have no scan input, such as {unscanned[0]}")
    seen = set()
    lengths = []
    for number in range(arguments.chains):
        scan_in = block.findBTerm(f"scan_in[{number}]")
        scan_out = block.findBTerm(f"scan_out[{number}]")
        if scan_in is None or scan_out is None:
            miss(f"chain {number} has no scan_in or scan_out port")
            continue
        net = scan_in.getNet()
        flops = []
        while True:
            inputs = [iterm for iterm in netlist.followers(design, net)
                      if iterm.getMTerm().getName() == "SI"]
            if len(inputs) != 1:
                break
            flop = inputs[0].getInst()
            if flop.getName() in seen:
                miss(f"chain {number} loops at {flop.getName()}")
                break
            seen.add(flop.getName())
            flops.append(flop)
            net = flop.findITerm("QN").getNet()
        ends = [bterm.getName() for bterm in netlist.sinks(design, net) if isinstance(bterm, odb.dbBTerm)]
        if f"scan_out[{number}]" not in ends:
            miss(f"chain {number} does not reach scan_out[{number}] after {len(flops)} flops")
        clocks = {domain.get(flop.getName()) for flop in flops}
        wanted = {"ring_clk"} if number == arguments.chains - 1 else {"core_clk"}
        if clocks != wanted:
            miss(f"chain {number} holds {sorted(map(str, clocks))} flops, expected {sorted(wanted)}")
        if flops and flops[-1].getName() in first_stages:
            miss(f"chain {number} ends on synchronizer first stage {flops[-1].getName()}")
        lengths.append(len(flops))
        print(f"chain {number}: {len(flops)} flops {sorted(map(str, clocks))}")
    if len(seen) != len(registers):
        miss(f"{len(registers) - len(seen)} of {len(registers)} flops are on no chain")
    core_lengths = lengths[:arguments.chains - 1]
    if core_lengths and max(core_lengths) - min(core_lengths) > \
            arguments.balance_pct / 100 * sum(core_lengths) / len(core_lengths):
        miss(f"core chains are unbalanced: {core_lengths}")

verdict = "FAIL" if misses else "PASS"
print(f"{verdict} floorplan_scan_targets {len(misses)} misses")
sys.exit(1 if misses else 0)
