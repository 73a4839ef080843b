"""The router's markers of each iteration report counted on 2.16 um bins of
the die, by each box's centre, for run D13 (not part of the flow): the
report's total and its five fullest bins with their lower left corners.
It reads the reports with runs/D12_markers.py. Run as:
python3 runs/D13_marker_bins.py REPORTS"""
import collections
import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import D12_markers

STEP = 2.16

if __name__ == "__main__":
    reports = sys.argv[1]
    paths = sorted(glob.glob(f"{reports}/route_drc.rpt-*.rpt"), key=D12_markers.key)
    if glob.glob(f"{reports}/route_drc.rpt"):
        paths.append(f"{reports}/route_drc.rpt")
    if not paths:
        sys.exit(f"no marker reports in {reports}")
    for path in paths:
        markers = D12_markers.read(path)
        bins = collections.Counter()
        for kind, layer, box in markers:
            x = (box[0] + box[2]) / 2
            y = (box[1] + box[3]) / 2
            bins[(int(x // STEP), int(y // STEP))] += 1
        top = ", ".join(f"{n} at ({bx * STEP:.2f}, {by * STEP:.2f})" for (bx, by), n in bins.most_common(5))
        print(f"{path.split('/')[-1]:24s} {len(markers):7d}  {top}")
