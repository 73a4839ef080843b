import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.stdout.reconfigure(line_buffering=True)
env = os.environ
build = env["BUILD_DIR"]
reports = f"{build}/reports"
started = time.time()

tech = Tech()
design = Design(tech)
# the command line's thread count does not reach the router in a Python session
design.evalTclString(f"set_thread_count {env['ROUTE_THREADS']}")
design.evalTclString(f"read_db {env['ECO_ROUND_INPUT']}")
block = design.getBlock()
scale = block.getDbUnitsPerMicron()


def is_signal(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


def overlap(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


# areas are binned on a coarse grid, so that each shape is compared only
# with the areas in its own bins
bin_size = 10 * scale


def binned(areas):
    bins = {}
    for area in areas:
        for column in range(area[0] // bin_size, area[2] // bin_size + 1):
            for row in range(area[1] // bin_size, area[3] // bin_size + 1):
                bins.setdefault((column, row), []).append(area)
    return bins


def hits(bins, box):
    for column in range(box[0] // bin_size, box[2] // bin_size + 1):
        for row in range(box[1] // bin_size, box[3] // bin_size + 1):
            if any(overlap(area, box) for area in bins.get((column, row), ())):
                return True
    return False


def read_markers(path):
    text = open(path).read()
    markers = re.findall(r"violation type: .*?\n\tsrcs: (.*?)\n\tbbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)", text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"eco_route: {path} holds {text.count('violation type:')} markers, {len(markers)} read")
    names = set()
    areas = []
    for sources, *box in markers:
        for source in sources.split():
            if source.startswith("net:"):
                names.add(source[4:].replace("\\", ""))
        x1, y1, x2, y2 = (round(float(value) * scale) for value in box)
        areas.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    return names, areas


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            point = shape.point
            bounds = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if box.isVia():
                yield box.getTechVia() or box.getVia(), None, point.getX(), point.getY(), bounds
            else:
                yield None, box.getTechLayer(), point.getX(), point.getY(), bounds


def route_round(names, areas, tag):
    # stripped nets
    stripped = 0
    marker_bins = binned(areas)
    for net in block.getNets():
        wire = net.getWire()
        if not is_signal(net) or wire is None:
            continue
        if net.getName() in names or any(hits(marker_bins, box) for *_, box in wire_shapes(wire)):
            odb.dbWire.destroy(wire)
            stripped += 1
    routed = [net for net in block.getNets() if is_signal(net) and net.getWire() is None and net.getITermCount() + net.getBTermCount() > 1]
    with open(f"{reports}/eco_routed_nets_{tag}.txt", "w") as listing:
        listing.writelines(f"{net.getName()}\n" for net in routed)

    # guides
    # a plain global route on a routed database lays only the nets
    # without wires, with the others' wires as blockages
    design.evalTclString("set_routing_layers -signal M2-M7 -clock M4-M7")
    design.evalTclString(f"set_global_routing_layer_adjustment M2-M7 {env['ROUTE_ADJUSTMENT']}")
    design.evalTclString(f"set_global_routing_layer_adjustment M2 {env['ROUTE_ADJUSTMENT_M2']}")
    design.evalTclString(f"global_route -congestion_iterations 50 -congestion_report_file {reports}/congestion_eco_{tag}.rpt")

    # neighbourhood
    # Every net with a wire within ECO_NEIGHBOURHOOD_UM of a marker or of
    # a pin of the nets to route stays a regular net, so that the router
    # checks the new wires against it with every rule and may move it.
    reach = int(float(env.get("ECO_NEIGHBOURHOOD_UM", "1.0")) * scale)
    near_areas = [(x1 - reach, y1 - reach, x2 + reach, y2 + reach) for x1, y1, x2, y2 in areas]
    for net in routed:
        for iterm in net.getITerms():
            box = iterm.getBBox()
            near_areas.append((box.xMin() - reach, box.yMin() - reach, box.xMax() + reach, box.yMax() + reach))
    near_bins = binned(near_areas)

    # held nets
    # Every other net is read by the router as a special net, so that its
    # workers far from the changes have nothing to lay or check. Each held
    # net's wire is detached and its pins are disconnected while the router
    # runs, and both go back after it. Its guides go, because the router
    # takes a special net's guides for unconnected ones (DRT-0218), and its
    # pins are left unconnected, because the router stops on a special
    # signal net's access points when it writes the database.
    held = []
    neighbours = 0
    count = 0
    for net in block.getNets():
        wire = net.getWire()
        if not is_signal(net) or wire is None:
            continue
        shapes = list(wire_shapes(wire))
        if net.getBTermCount() or any(hits(near_bins, box) for *_, box in shapes):
            neighbours += 1
            continue
        special = odb.dbSWire.create(net, "ROUTED")
        for via, layer, x, y, box in shapes:
            if via is not None:
                odb.dbSBox.create(special, via, x, y, "NONE")
            else:
                odb.dbSBox.create(special, layer, *box, "NONE")
        count += len(shapes)
        wire.detach()
        net.clearGuides()
        iterms = list(net.getITerms())
        for iterm in iterms:
            iterm.disconnect()
        net.setSpecial()
        held.append((net, wire, iterms))
    print(f"eco_route: round {tag}, {len(areas)} markers, {stripped} nets near them stripped, {len(routed)} nets to route, "
          f"{neighbours} neighbours, {len(held)} held with {count} shapes")

    # route
    design.evalTclString(f"detailed_route -output_drc {reports}/eco_drc_{tag}.rpt -drc_report_iter_step 1 -droute_end_iter {env['ECO_ITERATIONS']} -verbose 1")

    # held nets back
    for net, wire, iterms in held:
        net.destroySWires()
        net.clearSpecial()
        for iterm in iterms:
            iterm.connect(net)
        wire.attach(net)
    open_nets = [net.getName() for net in routed if net.getWire() is None]
    if open_nets:
        sys.exit(f"eco_route: {len(open_nets)} nets left without wires, such as {', '.join(open_nets[:5])}")
    print(f"eco_route: round {tag} routed, {time.time() - started:.0f} s")


# round
# The first round lays the new nets and those at the route stage's last
# markers. The router does not check some rules (corner spacing among
# them) from a held net's shapes to the new wires, so each later round
# lays again the nets at the markers that a check of the whole block,
# with every net regular, finds in the round before. Each round is a
# session of its own, because a second global and detailed route in one
# session works from the first one's state.
margin = int(float(env.get("ECO_MARKER_MARGIN_UM", "0.5")) * scale)
names, areas = read_markers(env["ECO_MARKER_REPORT"])
route_round(names, areas, env["ECO_ROUND"])
design.writeDb(env["ECO_ROUND_OUTPUT"])
