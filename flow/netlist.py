import os

import odb
from openroad import Design, Tech, Timing

env = os.environ
RESET_PORTS = ("core_rst_n", "ring_rst_n")


_keep = []


def open_design(stage_odb, timing=True):
    tech = Tech()
    design = Design(tech)
    _keep.append(tech)
    design.evalTclString(f"read_db {stage_odb}")
    design.evalTclString("source flow/load.tcl")
    if timing:
        design.evalTclString(f"source {env['SET_RC_TCL']}")
        design.evalTclString("set ::flow_scan_free 1")
        design.evalTclString(f"read_sdc {env['FUNC_SDC']}")
        design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
        design.evalTclString("estimate_parasitics -placement")
    return design


def is_register(design, inst):
    master = inst.getMaster()
    if master.isBlock() or master.getName().startswith("ICG"):
        return False
    return design.isSequential(master)


def is_repeater(design, inst):
    master = inst.getMaster()
    return not master.isBlock() and design.isBuffer(master)


def pin(inst, name):
    iterm = inst.findITerm(name)
    if iterm is None:
        raise SystemExit(f"{inst.getName()} ({inst.getMaster().getName()}) has no pin {name}")
    return iterm


def output_pins(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getSigType() == "SIGNAL"]


def input_pin(inst):
    found = [iterm for iterm in inst.getITerms()
             if iterm.isInputSignal() and iterm.getSigType() == "SIGNAL"]
    return found[0]


def driver(net):
    """The output pin or input port that drives a net, or None."""
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def passes(design, inst):
    master = inst.getMaster()
    return not master.isBlock() and (design.isBuffer(master) or design.isInverter(master))


def source(design, net):
    """The driver of a net seen through buffers and inverters."""
    found = driver(net)
    while isinstance(found, odb.dbITerm) and passes(design, found.getInst()):
        found = driver(input_pin(found.getInst()).getNet())
    return found


def followers(design, net):
    """Input pins behind a net, through buffers and inverters."""
    found = []
    for iterm in net.getITerms() if net is not None else []:
        if not iterm.isInputSignal():
            continue
        if passes(design, iterm.getInst()):
            found += followers(design, output_pins(iterm.getInst())[0].getNet())
        else:
            found.append(iterm)
    return found


def clock_of(design, inst):
    """The clock port that reaches a register, through buffers and clock gates."""
    found = driver(pin(inst, "CLK").getNet())
    while isinstance(found, odb.dbITerm):
        gate = found.getInst()
        if gate.getMaster().getName().startswith("ICG"):
            found = driver(pin(gate, "CLK").getNet())
        elif is_repeater(design, gate) or design.isInverter(gate.getMaster()):
            found = driver(input_pin(gate).getNet())
        else:
            return None
    return found.getName() if found is not None else None


def loads(design, net, repeaters=None, inverted=False):
    """(pin, inverted) for each input pin and output port behind a net.

    The count passes through buffers and inverters, because neither
    shortens the reach of the cell that drives the net; inverted tells
    whether an odd number of inverters lies between the net and the pin.
    Each buffer and inverter passed is added to repeaters, nearest first
    on each path.
    """
    found = []
    if net is None:
        return found
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if passes(design, inst):
            if repeaters is not None:
                repeaters.append(inst)
            flips = design.isInverter(inst.getMaster())
            found += loads(design, output_pins(inst)[0].getNet(), repeaters, inverted != flips)
        else:
            found.append((iterm, inverted))
    found += [(bterm, inverted) for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    return found


def sinks(design, net, repeaters=None):
    """Input pins and output ports behind a net, through buffers and inverters."""
    return [item for item, _ in loads(design, net, repeaters)]


def reset_synchronizers(design, registers):
    """First and second stages of the reset synchronizers, by structure."""
    first = set()
    for inst in registers:
        found = source(design, pin(inst, "D").getNet())
        if isinstance(found, odb.dbBTerm) and found.getName() in RESET_PORTS:
            first.add(inst.getName())
    second = set()
    for inst in registers:
        found = source(design, pin(inst, "D").getNet())
        if isinstance(found, odb.dbITerm) and found.getInst().getName() in first:
            second.add(inst.getName())
    return first, second


def synchronizers(design, registers, domain):
    """First stage to second stage of every two-flop synchronizer.

    A first stage takes a reset pin or a register of the other clock and
    feeds one flop of its own clock and nothing else; a register that
    captures held data across the clocks feeds logic and is no stage.
    """
    pairs = {}
    for inst in registers:
        found = source(design, pin(inst, "D").getNet())
        if isinstance(found, odb.dbBTerm):
            asynchronous = found.getName() in RESET_PORTS
        elif isinstance(found, odb.dbITerm) and found.getInst().getName() in domain:
            asynchronous = domain[found.getInst().getName()] != domain[inst.getName()]
        else:
            asynchronous = False
        if not asynchronous:
            continue
        loads = followers(design, pin(inst, "QN").getNet())
        targets = {iterm.getInst().getName() for iterm in loads}
        if len(targets) != 1:
            continue
        target = loads[0].getInst().getName()
        if domain.get(target) == domain[inst.getName()] and \
                any(iterm.getMTerm().getName() == "D" for iterm in loads):
            pairs[inst.getName()] = target
    return pairs


def location(design, item):
    block = design.getBlock()
    scale = block.getDbUnitsPerMicron()
    if isinstance(item, odb.dbBTerm):
        box = item.getBBox()
    else:
        box = item.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2 / scale, (box.yMin() + box.yMax()) / 2 / scale)


def worst_slack_ps(design, iterm):
    timing = Timing(design)
    slack = min(timing.getPinSlack(iterm, edge, Timing.Max) for edge in (Timing.Rise, Timing.Fall))
    return slack * 1e12
