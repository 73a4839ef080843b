import argparse
import re
import sys

CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")

parser = argparse.ArgumentParser()
parser.add_argument("defect", choices=("cut", "negedge"))
parser.add_argument("netlist")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.netlist) as handle:
    statements = handle.read().split(";")

# scan flops by statement
flops = {}
for index, statement in enumerate(statements):
    match = re.match(r"\s*(SDFHx\d_ASAP7_75t_\w+)\s+(\\\S+ |\S+)\s*\(", statement)
    if match:
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(statement)}
        flops[match[2].strip()] = (index, match[1], pins)
if not flops:
    sys.exit("break_netlist: no SDFH scan flops in the netlist")
driver = {pins["QN"]: name for name, (_, _, pins) in flops.items() if "QN" in pins}
follower = {pins["SI"]: name for name, (_, _, pins) in flops.items() if "SI" in pins}

# a core_clk flop linked directly to scan flops on both sides
chosen = None
for name, (index, cell, pins) in flops.items():
    if pins.get("CLK") == "core_clk" and pins.get("SI") in driver and pins.get("QN") in follower:
        chosen = name
        break
if chosen is None:
    sys.exit("break_netlist: no flop linked directly to scan flops on both sides")
index, cell, pins = flops[chosen]
statement = statements[index]

if arguments.defect == "cut":
    # its scan input tied low, so the chain stops at the flop before it
    edited = statement.replace(f".SI({pins['SI']}", ".SI(1'b0", 1)
    text = f"cut {chosen} from {driver[pins['SI']]}"
else:
    # the same cell on the falling edge, so the chain looks one flop short
    edited = statement.replace(cell, cell.replace("SDFH", "SDFL"), 1)
    text = f"{chosen} swapped from {cell} to {cell.replace('SDFH', 'SDFL')}"
if edited == statement:
    sys.exit(f"break_netlist: {chosen} was not changed")
statements[index] = edited

with open(arguments.output, "w") as handle:
    handle.write(";".join(statements))
print(text)
