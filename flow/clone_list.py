import argparse
import csv
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(__file__))

COPY = re.compile(r"^(.*)_clone(\d+)$")
env = os.environ


def fail(message):
    sys.exit(f"FAIL clone list: {message}")


def order(name):
    match = COPY.match(name)
    return (match[1], int(match[2])) if match else (name, 0)


def read_measurement(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    notes = {}
    rows = {}
    with open(path, newline="") as handle:
        for line in handle:
            if line.startswith("#"):
                key, _, value = line[1:].strip().partition(" ")
                notes[key] = value
                continue
            original, register, sinks, slack = next(csv.reader([line], delimiter="\t"))
            rows[register] = (original, int(sinks), float(slack))
    for key in ("database", "timing"):
        if key not in notes:
            fail(f"{path} has no {key} line")
    if not rows:
        fail(f"{path} lists no registers")
    return notes, rows


def measure(arguments):
    if not os.path.isfile(arguments.database):
        fail(f"{arguments.database} is missing")
    if arguments.spef and not os.path.isfile(arguments.spef):
        fail(f"{arguments.spef} is missing")
    for name in ("SS_LIBS", "MACRO_LIBS", "FUNC_SDC", "SET_RC_TCL"):
        if name not in env:
            fail(f"{name} is not set (run through make)")
    if env.get("FLOW_CORNER", "SS") != "SS":
        fail(f"FLOW_CORNER is {env['FLOW_CORNER']}, and the list is timed at SS")
    listed = read_measurement(arguments.registers)[1] if arguments.registers else None

    import netlist

    # timing
    # the placed stages are timed as the flow times them there, the
    # routed database as its SS views are
    database = os.path.basename(arguments.database)
    if arguments.spef:
        design = netlist.open_design(arguments.database, timing=False)
        design.evalTclString(f"read_spef {arguments.spef}")
        design.evalTclString("set ::clock_tree_built 1")
        design.evalTclString(f"read_sdc {env['FUNC_SDC']}")
        timing = f"SS, func mode, propagated clocks, parasitics read from {os.path.basename(arguments.spef)}"
    else:
        design = netlist.open_design(arguments.database)
        timing = "SS, func mode with scan_en timed, ideal clocks, placement parasitics estimate"
    block = design.getBlock()

    # registers
    registers = {inst.getName(): inst for inst in block.getInsts() if netlist.is_register(design, inst)}
    copies = {name for name in registers if COPY.match(name)}
    if arguments.uncloned:
        if listed is None:
            fail("--uncloned needs --registers, the list of originals")
        if copies:
            fail(f"{database} holds {len(copies)} register copies, so it is not from before cloning")
        wanted = {listed[name][0] for name in listed}
    elif listed is not None:
        wanted = set(listed)
        extra = copies - wanted
        if extra:
            fail(f"{database} has {len(extra)} copies that {os.path.basename(arguments.registers)} "
                 f"does not list, such as {sorted(extra)[0]}")
    else:
        if not copies:
            fail(f"no register copies in {database}")
        wanted = copies | {COPY.match(name)[1] for name in copies}
    missing = sorted(wanted - set(registers), key=order)
    if missing:
        fail(f"{len(missing)} registers are missing from {database}: {', '.join(missing[:5])}")

    # sinks and slack
    with open(arguments.output, "w", newline="") as handle:
        handle.write(f"#database {arguments.database}\n")
        handle.write(f"#timing {timing}\n")
        writer = csv.writer(handle, delimiter="\t", lineterminator="\n")
        for name in sorted(wanted, key=order):
            inst = registers[name]
            outputs = netlist.output_pins(inst)
            sinks = sum(len(netlist.sinks(design, iterm.getNet())) for iterm in outputs)
            slack = min(netlist.worst_slack_ps(design, iterm) for iterm in outputs)
            writer.writerow([order(name)[0], name, sinks, f"{slack:.1f}"])
    print(f"measured {len(wanted)} registers of {database}, {len(copies)} of them copies")


def table(arguments):
    stages = [("before", arguments.before), ("after", arguments.after), ("final", arguments.final)]
    measured = {stage: read_measurement(path) for stage, path in stages}
    after = measured["after"][1]
    originals = sorted({original for original, _, _ in after.values()})
    for stage in ("before", "final"):
        rows = measured[stage][1]
        names = originals if stage == "before" else after
        missing = [name for name in names if name not in rows]
        if missing:
            fail(f"{len(missing)} registers of {measured['after'][0]['database']} are not measured on "
                 f"{measured[stage][0]['database']}, such as {missing[0]}")

    def slack_text(value):
        # an output without a timed path reads as infinite slack
        return "unconstrained" if abs(value) > 1e20 else f"{value:.1f}"

    width = max(len(name) for name in after)
    lines = [f"Register copies of {env.get('DESIGN_NAME', 'the design')}: worst setup slack (ps) of the "
             "paths from each register's output, and its sinks counted through buffers and inverters"]
    for stage, _ in stages:
        notes = measured[stage][0]
        lines.append(f"{stage:<7} {os.path.basename(notes['database'])}: {notes['timing']}")
    lines.append("From the scan stage on, each register also drives the scan input of the next flop in its chain.")
    lines.append("")
    lines.append(f"{'register':<{width}}  {'role':<8}  {'sinks':^20}  {'slack (ps)':^41}")
    lines.append(f"{'':<{width}}  {'':<8}  {'before':>6} {'after':>6} {'final':>6}  "
                 f"{'before':>13} {'after':>13} {'final':>13}")
    worst = {stage: math.inf for stage, _ in stages}
    for original in originals:
        lines.append("")
        group = sorted((name for name in after if after[name][0] == original), key=order)
        for name in group:
            role = "original" if name == original else "copy"
            cells = []
            for stage, _ in stages:
                rows = measured[stage][1]
                if stage == "before" and role == "copy":
                    cells.append(("-", "-"))
                    continue
                _, sinks, slack = rows[name]
                worst[stage] = min(worst[stage], slack)
                cells.append((str(sinks), slack_text(slack)))
            lines.append(f"{name:<{width}}  {role:<8}  {cells[0][0]:>6} {cells[1][0]:>6} {cells[2][0]:>6}  "
                         f"{cells[0][1]:>13} {cells[1][1]:>13} {cells[2][1]:>13}")
    copies = sum(1 for name in after if COPY.match(name))
    summary = (f"{len(originals)} registers, {copies} copies; worst slack before "
               f"{slack_text(worst['before'])}, after {slack_text(worst['after'])}, "
               f"final {slack_text(worst['final'])} ps")
    lines += ["", summary]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"wrote {arguments.output}: {summary}")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
measure_parser = commands.add_parser("measure")
measure_parser.add_argument("database")
measure_parser.add_argument("output")
measure_parser.add_argument("--registers", help="a measurement whose registers must all be present")
measure_parser.add_argument("--uncloned", action="store_true", help="the database is from before cloning")
measure_parser.add_argument("--spef", help="extracted parasitics, for a routed database")
measure_parser.set_defaults(run=measure)
table_parser = commands.add_parser("table")
for stage in ("before", "after", "final"):
    table_parser.add_argument(stage)
table_parser.add_argument("output")
table_parser.set_defaults(run=table)
arguments = parser.parse_args()
arguments.run(arguments)
