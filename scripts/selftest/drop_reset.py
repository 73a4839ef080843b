import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("register")
parser.add_argument("output")
arguments = parser.parse_args()

with open(arguments.source) as handle:
    lines = handle.readlines()
reset = re.compile(rf"\s*{re.escape(arguments.register)}\s*<=\s*(1'b0|'0);\s*")
found = [index for index, line in enumerate(lines) if reset.fullmatch(line)]
if len(found) != 1:
    sys.exit(f"drop_reset: {len(found)} reset assignments of {arguments.register} in {arguments.source}, expected 1")
branch = next((line for line in reversed(lines[:found[0]]) if re.search(r"\bif\b", line)), "")
if "rst_n" not in branch:
    sys.exit(f"drop_reset: the assignment of {arguments.register} is not under a reset branch")
removed = lines.pop(found[0])

with open(arguments.output, "w") as handle:
    handle.writelines(lines)
print(f"removed from {arguments.source}: {removed.strip()}")
