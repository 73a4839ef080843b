D12: the route of the padded read multiplexers
==============================================

Route D11 left 203 markers by the router's own count (175 in the sign-off run Q6), 173
of them in the line store square at x 127 to 137 um, y 62 to 73 um, where the read
multiplexers of bit 2 of the butterfly's read ports stack across an M5 strap pair (run
H1). H1 showed at global route that padding those trees by three sites
(``READ_MUX_PADDING=3``) takes the square's densest bin from 32.4 to 19.5 signal pins
per um2, for 11 ps of setup at global route, but no route was made of it. Since then
the threshold-voltage ECO (run V2) mends setup, hold and slew on the routed wires, so
R10 and D12 route the padded global route to see whether the square clears.

R10 and D12 are a side build of commit ba0c977 whose build folder took the release
build's stages up to the scan order (R9's ``8_scan_order.odb`` and its stamps), so that
make ran only::

    make groute READ_MUX_PADDING=3 ROUTE_ITERATIONS=10 THREADS=14
    make route READ_MUX_PADDING=3 ROUTE_ITERATIONS=10 THREADS=14

The router ran at the flow's pinned 14 threads. ``ROUTE_ITERATIONS=10`` lets it go on
past iteration 6 while markers remain; its first seven iterations are those of D11. The
tree stage probes K5 to K7 ran beside it at one thread and a low priority.

Global route (R10)
------------------

From the stage's log (``logs/9_grt.log``), against R9, the release build's global
route, on the same scan-order database:

=====================================  ===============  ===============
Figure                                 R9               R10 (padded)
=====================================  ===============  ===============
wire length, first route               644,312 um       658,230 um
setup at SS before repair              -248.9 ps (751)  -245.7 ps (644)
buffers of the first slew repair       1,078 in 472     1,259 in 549
                                       nets             nets
setup at SS after repair               -2.6 ps (2)      -8.6 ps (14)
hold at SS / FF after repair           +7.1 / -1.3 ps   +5.3 / -9.8 ps
                                                        (39 at FF)
overflow                               0                0
standard-cell area                     20,230 um2       20,290 um2
time                                   2,264 s, 8       2,374 s, 14
                                       threads          threads
=====================================  ===============  ===============

R10's first route repeats H1's (658,230 um), but its repair ends at -8.6 ps of setup
where H1, the same stage on R8's scan order at two threads, ended at -13.4 ps; whether
the thread count or the scan-order database makes the difference was not read. The worst
setup endpoints are the moment queue's ``tail_data`` registers (-8.6 to -5.4 ps) and
three of the butterfly multiplier's ``partial_middle`` registers.

The pin density on 2.16 um bins of the core outside the macros (``runs/D12_bins.py``,
cells' signal pins counted at their cells' centres):

=============================================  ===============  ===============
Global route                                   R9               R10 (padded)
=============================================  ===============  ===============
bin at x 131.76, y 66.96 um: pins per um2      31.1             19.5
same bin: cell area                            0.96             0.66
highest bin, pins per um2                      31.1 (131.76,    25.3 (127.44,
                                               66.96)           58.32)
bins over 20 pins per um2                      24               18
median and 99th percentile, pins per um2       12.4 and 18.9    12.4 and 18.6
=============================================  ===============  ===============

The route (D12)
---------------

By the router's reports after each iteration (``reports/route_drc.rpt-N.rpt``), counted
by ``runs/D12_markers.py`` in the square, at the spot near x 153 um, y 72 um (the root
buffer of the gate tree of line 0, point 2) and on the rest of the die:

==========  =======================================  =======================================
Iteration   D11 (R9): markers, square, spot, rest    D12 (R10): markers, square, spot, rest
==========  =======================================  =======================================
0           29,773 in 54 min 38 s                    29,586 in 52 min 56 s
1           5,850: 473, 244, 5,133 in 69 min 8 s     6,397: 590, 190, 5,617 in 76 min 44 s
2           4,835: 586, 123, 4,126 in 53 min 39 s    4,602: 474, 136, 3,992 in 58 min 1 s
3           925: 453, 76, 396 in 53 min 58 s         534: 223, 3, 308 in 44 min 29 s
4           454: 312, 62, 80 in 36 min 11 s          156: 120, 0, 36 in 27 min 18 s
5           279: 223, 53, 3 in 27 min 36 s           108: 93, 0, 15 in 17 min 25 s
6           203: 173, 30, 0 in 24 min 25 s           37: 29, 0, 8 in 14 min 59 s
==========  =======================================  =======================================

The router writes no report after iteration 0, so only its count is given. D12's
iterations 1 and 2 ran beside the tree stage probes, each at one thread, which D11's did
not.

Padding takes the markers of D11's square off its densest bins and clears the spot at
the gate tree root, and each iteration from the third on ends with about half of D11's
markers or fewer, in less time: 37 after iteration 6 against D11's 203. It does not
clear the square. From iteration 3 on the markers gather in the next bins south along
the same strap pair, where H1 had found the global router's highest usage after
padding: after iteration 5, 70 of the 108 lie in the 2.16 um bin at x 129.6, y 62.6 um,
20 in the one east of it and 11 in the one south of it, and after iteration 6, 26 of the
37 lie in the eastern one (x 131.8, y 62.6 um) and 6 in the southern one, counted by the
boxes' centres; their rules are end-of-line keep-out (15), metal spacing (12), shorts
(5) and end-of-line spacing (3). That area (x 129.6 to 134.0, y 60.5 to 64.8 um)
holds 98 cells in R10: 20 AO21x1, 17 NOR2x1, 15 OAI22x1, eight OA22x2 and four AND4x1
among 65 with synthesized names, and 21 SDFHx1, among them compute words of the line
store and store swap registers; which of its nets carry the markers and why they stay
was not read. After iteration 5 the rules were end-of-line keep-out (52), shorts (17), metal
spacing (16) and end-of-line spacing (9). With fewer markers left, the router's
iteration 7 is a "guides tiles" iteration, which works only around the markers' nets.

Outcome
-------

Padding the read multiplexers works at its own spot: D11's square and the gate tree
spot clear, the markers from iteration 3 on are about half of D11's or fewer, and
iterations 3 to 6 took 104 minutes against D11's 142. The route had not ended clean by
iteration 6 (37 markers), because the strap pair's next bins south fill instead, as the
global router's usage had shown in H1. The route was stopped 5 h 5 min after it started, 7.5 minutes into
iteration 7 (20% of its tiles, 37 markers), at the end of the session's window, so its
database was not written, and the timing of its wires, which the
threshold-voltage ECO would have to mend from R10's -8.6 ps of setup and -9.8 ps of hold
at FF, was not read. ``READ_MUX_PADDING`` stays 0 in the flow. The next step is to read
the nets of the new area and the strap pair's via stacks beside it, and to relieve the
pair along its length rather than at one pair of trees.
