D13: the route of R12
=====================

D13 is ``make route`` on commit 1edfb21 in a build folder that took side build R12's
stages (its tree, scan order and ``9_grt.odb`` with their stamps, which the flow's
defaults of 1edfb21 repeat), so that make ran only the detailed route stage, at the
flow's pinned 14 threads and with its cap of ten iterations. It started at 07:49 UTC.
Its first iteration ran beside the project's CI and the tree stage probes K11 to K13,
and its second beside global route R13 (seven threads), so its times are longer than
they would be alone.

By the router's log and its reports after each iteration (``reports/route_drc.rpt-N.rpt``),
counted by ``runs/D12_markers.py`` in D11's square (x 127 to 137 um, y 62 to 73 um), at
the gate tree spot near x 153 um, y 72 um and on the rest of the die:

==========  ====================================  ====================================  ====================================
Iteration   D11 (R9)                              D12 (R10)                             D13 (R12)
==========  ====================================  ====================================  ====================================
0           29,773 in 54 min 38 s                 29,586 in 52 min 56 s                 27,770 in 63 min 47 s
1           5,850: 473, 244, 5,133 in 69 min 8 s  6,397: 590, 190, 5,617 in 76 min      5,662: 413, 34, 5,215 in 84 min 34 s
                                                  44 s
2           4,835: 586, 123, 4,126 in 53 min      4,602: 474, 136, 3,992 in 58 min 1 s  4,699: 437, 12, 4,250 in 54 min 59 s
            39 s
3           925: 453, 76, 396 in 53 min 58 s      534: 223, 3, 308 in 44 min 29 s       555: 102, 0, 453 in 35 min 13 s
4           454: 312, 62, 80 in 36 min 11 s       156: 120, 0, 36 in 27 min 18 s        159: 2, 0, 157 in 22 min 19 s
==========  ====================================  ====================================  ====================================

By ``runs/D13_marker_bins.py`` (2.16 um bins of the die, by each box's centre), the
fullest bins after iteration 2 hold 82 markers at x 127.44, y 56.16 um and 82 at
x 131.76, y 58.32 um, then 62 at x 116.64, y 60.48 um; in D12 they were 73 at x 131.76,
y 62.64 um and 72 at x 116.64, y 60.48 um. After iteration 3 the fullest bins hold 69
markers at x 131.76, y 58.32 um, on the strap pair at x 132 um 4 um south of D12's
spot, and 35 at x 131.76, y 66.96 um (D11's square), then 28 at x 164.16, y 66.96 um;
22 lie where D12's last markers gathered (x 129.6 to 134.0, y 60.5 to 64.8 um). Their
rules are metal spacing (180), end-of-line keep-out (162), shorts (91), recheck (49),
cut spacing (36) and end-of-line spacing (34), on M3 (208), M4 (152), M2 (113), M5
(31), V3 (26) and V4 (9). After iteration 4, 64 of the 159 lie in the bin at x 129.60,
y 58.32 um and 17 in the one east of it, across the same strap pair, and 23 at x 123.12,
y 75.60 um; their rules are metal spacing (55), end-of-line keep-out (46), shorts (26),
end-of-line spacing (12) and recheck (11).

Outcome
-------

After four iterations D13 stands with D12 (159 markers against 156) and well below D11
(454): the gate tree spot is clear from iteration 3, D11's square holds 2 markers after
iteration 4 against D12's 120, and the rest of the die holds more (157 against 36). The strap pair
at x 132 um again carries the fullest bins, now at y 58.3 um, although R12's pin count
there is 16.5 per um2 (22.3 in the bin east of it, by ``runs/D12_bins.py``), so pin
density alone does not mark the spot; the nets of that bin were not read.
The route had not ended when this record was written, about 4 h 30 min after it
started, in its fifth iteration, and it is stopped with the session; its database is not written and its timing was not
read. The flow's tree changed after R12 (commit d98ad87, run K11), so the next route is
that of R13, not a repeat of D13.
