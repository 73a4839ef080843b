import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "flow"))

# Register clones against their originals.
# flow/clone.py copies a register with many sinks and names the copy
# NAME_cloneN. A copy is the same register only if its data input comes
# from the same net as the original's, seen through buffers (repair and
# hold buffers may differ on the two), and it takes the same clock. The
# sign-off rtl check compares the final netlist with the RTL; this check
# covers the copies that flow/clone.py makes, which the sign-off equiv
# check also compares with the synthesized netlist.
parser = argparse.ArgumentParser()
parser.add_argument("database")
arguments = parser.parse_args()
if not os.path.isfile(arguments.database):
    sys.exit(f"FAIL clones: {arguments.database} is missing")
for name in ("SS_LIBS", "MACRO_LIBS"):
    if name not in os.environ:
        sys.exit(f"FAIL clones: {name} is not set (run through make)")

import netlist
import odb

design = netlist.open_design(arguments.database, timing=False)
block = design.getBlock()


def data_source(inst):
    """The net that drives a register's D pin, seen through buffers only."""
    net = netlist.pin(inst, "D").getNet()
    while True:
        found = netlist.driver(net)
        if not isinstance(found, odb.dbITerm) or not netlist.is_repeater(design, found.getInst()):
            return net
        net = netlist.input_pin(found.getInst()).getNet()


copies = [inst for inst in block.getInsts()
          if re.search(r"_clone\d+$", inst.getName()) and netlist.is_register(design, inst)]
if not copies:
    sys.exit("FAIL clones: no register clones in the database")
misses = []
for copy in copies:
    name = re.sub(r"_clone\d+$", "", copy.getName())
    original = block.findInst(name)
    if original is None:
        misses.append(f"{copy.getName()}: no original {name}")
        continue
    copy_source = data_source(copy)
    original_source = data_source(original)
    if copy_source is None or original_source is None:
        misses.append(f"{copy.getName()}: data input unconnected")
    elif copy_source.getId() != original_source.getId():
        misses.append(f"{copy.getName()}: data from {copy_source.getName()}, "
                      f"original's from {original_source.getName()}")
    copy_clock = netlist.clock_of(design, copy)
    original_clock = netlist.clock_of(design, original)
    if copy_clock is None or copy_clock != original_clock:
        misses.append(f"{copy.getName()}: clock {copy_clock}, original's {original_clock}")
for miss in misses[:20]:
    print(f"  {miss}")
verdict = "FAIL" if misses else "PASS"
print(f"{verdict} clones {len(copies)} register copies, {len(misses)} differ from their originals")
sys.exit(1 if misses else 0)
