"""Counts the router's markers of each iteration report (route_drc.rpt-N.rpt
and route_drc.rpt) by region and rule, for runs D11 and D12 (not part of the
flow): the line store square of routes D9 to D11 (x 127-137 um, y 62-73 um),
the gate tree spot near x 153, y 72 um, and the rest of the die. Each marker
counts where its box's centre lies. Run as: python3 runs/D12_markers.py REPORTS"""
import collections
import glob
import re
import sys

SQUARE = (127.0, 62.0, 137.0, 73.0)
SPOT = (150.0, 69.0, 157.0, 75.0)


def inside(box, region):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    return region[0] <= x <= region[2] and region[1] <= y <= region[3]


def read(path):
    markers = []
    kind = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("violation type:"):
                kind = line.split(":", 1)[1].strip()
            elif line.strip().startswith("bbox"):
                found = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", line)
                if not found:
                    sys.exit(f"unparsed line in {path}: {line.strip()}")
                box = tuple(float(v) for v in found.groups()[:4])
                markers.append((kind, found.group(5), box))
    return markers


def key(path):
    found = re.search(r"-(\d+)\.rpt$", path)
    return int(found.group(1)) if found else 999


if __name__ == "__main__":
    reports = sys.argv[1]

    paths = sorted(glob.glob(f"{reports}/route_drc.rpt-*.rpt"), key=key)
    if glob.glob(f"{reports}/route_drc.rpt"):
        paths.append(f"{reports}/route_drc.rpt")
    if not paths:
        sys.exit(f"no marker reports in {reports}")
    print(f"{'report':24s} {'all':>7s} {'square':>7s} {'spot':>6s} {'rest':>6s}  rules")
    for path in paths:
        markers = read(path)
        square = sum(inside(m[2], SQUARE) for m in markers)
        spot = sum(inside(m[2], SPOT) for m in markers)
        rules = collections.Counter(m[0] for m in markers).most_common(4)
        print(f"{path.split('/')[-1]:24s} {len(markers):7d} {square:7d} {spot:6d} {len(markers) - square - spot:6d}  "
              + ", ".join(f"{k} {v}" for k, v in rules))
