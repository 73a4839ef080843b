import csv
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(__file__))
import netlist

env = os.environ
build = env["BUILD_DIR"]
chain_count = int(env["SCAN_CHAINS"])
design = netlist.open_design(f"{build}/5_clone.odb", timing=False)
block = design.getBlock()
db = design.getDb()
scale = block.getDbUnitsPerMicron()


def master(name):
    found = db.findMaster(name)
    if found is None:
        raise SystemExit(f"no cell {name}")
    return found


def port_buffer(net, name, x, y):
    """A buffer from net to a new net, placed at (x, y) in um."""
    buffer = odb.dbInst_create(block, master("BUFx4_ASAP7_75t_L"), name)
    buffer.findITerm("A").connect(net)
    output = odb.dbNet_create(block, f"{name}_net")
    buffer.findITerm("Y").connect(output)
    buffer.setLocation(int(x * scale), int(y * scale))
    buffer.setPlacementStatus("PLACED")
    return output


# domains and synchronizers
registers = [inst for inst in block.getInsts() if netlist.is_register(design, inst)]
domain = {inst.getName(): netlist.clock_of(design, inst) for inst in registers}
unknown = [name for name, clock in domain.items() if clock not in ("core_clk", "ring_clk")]
if unknown:
    raise SystemExit(f"registers on no known clock: {' '.join(unknown[:10])}")
by_name = {inst.getName(): inst for inst in registers}

# a synchronizer's second stage follows its first stage directly in the
# chain, so that the first stage feeds exactly one flop and never ends a
# chain
second_of = netlist.synchronizers(design, registers, domain)
seconds = set(second_of.values())

# swap to scan flops
# SDFH has only QN like the DFFHQN it replaces, so every chain link
# inverts; the instance keeps its name for equivalence
swapped = {}
for inst in registers:
    old = inst.getMaster().getName()
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", old)
    if not match:
        raise SystemExit(f"{inst.getName()} is a {old}, which has no scan twin here")
    name = inst.getName()
    nets = {term: netlist.pin(inst, term).getNet() for term in ("CLK", "D", "QN")}
    box = inst.getLocation()
    orient = inst.getOrient()
    status = inst.getPlacementStatus()
    odb.dbInst_destroy(inst)
    scan = odb.dbInst_create(block, master(f"SDFHx{match[1]}_ASAP7_75t_{match[2]}"), name)
    for term, net in nets.items():
        if net is not None:
            scan.findITerm(term).connect(net)
    scan.setOrient(orient)
    scan.setLocation(*box)
    scan.setPlacementStatus(status)
    swapped[name] = scan
design.evalTclString("global_connect")

# chain order
# units (a flop, or a synchronizer pair) are sorted into bands of equal
# flop count and snake through each band in strips about 5 um tall


def units_of(clock):
    found = []
    for name, inst in swapped.items():
        if domain[name] != clock or name in seconds:
            continue
        members = [inst] + ([swapped[second_of[name]]] if name in second_of else [])
        x, y = inst.getLocation()
        found.append((x / scale, y / scale, members))
    return found


def snake(units):
    if not units:
        return []
    lowest = min(unit[1] for unit in units)
    strips = {}
    for unit in units:
        strips.setdefault(int((unit[1] - lowest) // 5.0), []).append(unit)
    ordered = []
    for number, key in enumerate(sorted(strips)):
        row = sorted(strips[key], key=lambda unit: unit[0], reverse=number % 2 == 1)
        ordered += row
    return ordered


def bands(units, count):
    units = sorted(units, key=lambda unit: (unit[1], unit[0]))
    total = sum(len(unit[2]) for unit in units)
    found = [[] for _ in range(count)]
    filled = 0
    for unit in units:
        found[min(count - 1, filled * count // total)].append(unit)
        filled += len(unit[2])
    return found


core_units = units_of("core_clk")
chains = [snake(band) for band in bands(core_units, chain_count - 1)]
chains.append(snake(units_of("ring_clk")))

# stitching
scan_enable = block.findBTerm("scan_en")
enable_net = scan_enable.getNet() or odb.dbNet_create(block, "scan_en")
if scan_enable.getNet() is None:
    scan_enable.connect(enable_net)
enable_loads = [iterm for iterm in enable_net.getITerms() if iterm.isInputSignal()]
pin_x, pin_y = netlist.location(design, scan_enable)
buffered_enable = port_buffer(enable_net, "scan_en_port_buffer", pin_x, pin_y + 1.0)
for iterm in enable_loads:
    iterm.disconnect()
    iterm.connect(buffered_enable)

rows = []
for number, chain in enumerate(chains):
    flops = [flop for unit in chain for flop in unit[2]]
    if not flops:
        raise SystemExit(f"chain {number} is empty")
    if flops[-1].getName() in second_of:
        raise SystemExit(f"chain {number} ends on a synchronizer first stage")

    scan_in = block.findBTerm(f"scan_in[{number}]")
    in_net = scan_in.getNet()
    if in_net is None:
        in_net = odb.dbNet_create(block, f"scan_in[{number}]")
        scan_in.connect(in_net)
    repeaters = [iterm.getInst() for iterm in in_net.getITerms()
                 if netlist.is_repeater(design, iterm.getInst())]
    if repeaters:
        link = netlist.output_pins(repeaters[0])[0].getNet()
    else:
        pin_x, pin_y = netlist.location(design, scan_in)
        link = port_buffer(in_net, f"scan_in_{number}_port_buffer", pin_x, pin_y + 1.0)

    for position, flop in enumerate(flops):
        flop.findITerm("SE").connect(buffered_enable)
        flop.findITerm("SI").connect(link)
        link = flop.findITerm("QN").getNet()
        if link is None:
            link = odb.dbNet_create(block, f"{flop.getName()}_scan")
            flop.findITerm("QN").connect(link)
        rows.append((number, position, flop.getName(), domain[flop.getName()]))

    # scan_out was tied low in the RTL; its port buffer now takes the
    # chain end, or one is added
    scan_out = block.findBTerm(f"scan_out[{number}]")
    out_net = scan_out.getNet()
    head = netlist.driver(out_net)
    if isinstance(head, odb.dbITerm) and netlist.is_repeater(design, head.getInst()):
        tie_input = netlist.input_pin(head.getInst())
        tie_input.disconnect()
        tie_input.connect(link)
    else:
        scan_out.disconnect()
        # the tie net keeps its other loads under a name of its own, or the
        # written netlist would drive the port bit twice
        if out_net is not None and out_net.getITerms():
            out_net.rename(f"scan_out_{number}_tie")
        pin_x, pin_y = netlist.location(design, scan_out)
        buffered = port_buffer(link, f"scan_out_{number}_port_buffer", pin_x, pin_y + 1.0)
        scan_out.connect(buffered)
    print(f"chain {number}: {len(flops)} flops, {domain[flops[0].getName()]}")
print(f"synchronizers {len(second_of)}")

# ties left without loads
for inst in list(block.getInsts()):
    if inst.getMaster().getName().startswith("TIE"):
        net = netlist.output_pins(inst)[0].getNet()
        if net is None or not [iterm for iterm in net.getITerms() if iterm.isInputSignal()] \
                and not list(net.getBTerms()):
            odb.dbInst_destroy(inst)
            if net is not None:
                odb.dbNet_destroy(net)

with open(f"{build}/reports/scan_chains.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["chain", "position", "flop", "clock"])
    writer.writerows(rows)

design.writeDb(f"{build}/6_scan.odb")
