import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--limit", type=int, default=32)
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    sys.exit(f"FAIL fanout: {arguments.database} is missing")
for name in ("SS_LIBS", "MACRO_LIBS"):
    if name not in os.environ:
        sys.exit(f"FAIL fanout: {name} is not set (run through make)")

import netlist

design = netlist.open_design(arguments.database, timing=False)
block = design.getBlock()

# sinks are counted through buffers and inverters (netlist.sinks),
# because neither shortens the register's own reach
registers = [inst for inst in block.getInsts() if netlist.is_register(design, inst)]
if not registers:
    sys.exit("FAIL fanout: no registers in the database")
first_stages, second_stages = netlist.reset_synchronizers(design, registers)
if not second_stages:
    sys.exit("FAIL fanout: no reset synchronizer found")
worst = (0, "")
misses = []
for inst in registers:
    if inst.getName() in second_stages or netlist.clock_of(design, inst) != "core_clk":
        continue
    count = sum(len(netlist.sinks(design, iterm.getNet())) for iterm in netlist.output_pins(inst))
    worst = max(worst, (count, inst.getName()))
    if count > arguments.limit:
        misses.append((count, inst.getName()))
for count, name in sorted(misses, reverse=True)[:20]:
    print(f"  {name}: {count} sinks")
verdict = "FAIL" if misses else "PASS"
print(f"{verdict} register_fanout_max {worst[0]} ({worst[1]}), {len(misses)} core_clk registers "
      f"over {arguments.limit}, reset synchronizer stages exempt: {len(second_stages)}")
sys.exit(1 if misses else 0)
