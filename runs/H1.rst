H1: D9's marker square and the padded read multiplexers
=======================================================

Route D9 left 97 markers. By the boxes of the router's reports all of them lie in x 131.1
to 133.3 um, y 63.7 to 71.3 um, inside the 10 um square at x 127 to 137, y 63 to 73 (D9's
record counts 88 for its square), and 92 lie in the 3.5 x 4.5 um at x 130.5 to 134.0,
y 66.5 to 71.0. From iteration 4 on, the router cleared the rest of the block but not
that spot:

=========  ========  ==================  ========================
Iteration  Markers   10 um square        x 130.5-134, y 66.5-71
=========  ========  ==================  ========================
1          5,954     490                 253
2          4,828     721                 332
3          672       331                 210
4          231       132                 106
5          121       109                 105
6          97        97                  92
=========  ========  ==================  ========================

.. image:: H1_square.png
   :width: 450

The picture (``flow/marker_picture.py`` on D9's ``10_route.odb`` and ``route_drc.rpt``,
x 129.6 to 135.0 um, y 65.8 to 71.6 um) shows the cells of the line store's read
multiplexers in yellow, clock tree cells in purple, repair buffers in cyan, clock wires
in magenta, supply shapes hatched and the markers as black frames.

Cause
-----

Each bit of each butterfly read port (``u_butterfly.upper_data[b]``, ``lower_data[b]``)
is a one-hot AND-OR tree of about 43 cells (for bit 2, 32 OA22x2, ten AND4x1 and a
NAND2x1) over bit b
of the 64 compute registers and the port's 64 select lines, 2,751 cells for the 64
trees. The two trees of one bit read the same registers, so the placer sets them on one
spot. Bit 2's pair sits across the M5 strap pair at x 132.000 to 132.120 um (VSS) and
132.192 to 132.312 um (VDD). Each strap drops to every M2 rail through a V2-V3-V4
stack (17 of each net between y 64 and 73 um), whose M3 and M4 pads block the tracks
under the pair, and the M5-M8 stacks stand on it where the M8 pair crosses at y 68.7
to 70.3 um. The 10 um square also holds 38 buffers of the line store's gate trees (21
BUFx12f, 17 BUFx8), three chain leaf BUFx12f and six balance BUFx2, and the top nets of
five gate trees, each about 100 um long, have buffers in it.

The markers are on the trees' own wiring. A marker counts once for each kind of net it
touches:

===========================================================  =======
Net                                                          Markers
===========================================================  =======
select line, from a butterfly read register or its buffer    66
read data, from a compute register                           51
a tree's internal net                                        25
clock                                                        24
VDD or VSS                                                   14
===========================================================  =======

84 of the 97 markers touch a net of a read multiplexer; the other 13 are clock wires
against a supply shape (9) or on clock nets alone (4). Of the select line markers, 45
are on nets of buffers that the global route stage inserted.

The global route stage made the square. On R8's scan-order database the 2.16 um bin at
x 131.76, y 66.96 um held 0.67 of cell area and 22.1 signal pins per um2, and R7's
global route, which D7 routed, had 0.64 and 22.5 there. R8's slew repair, aimed 25%
below the limit, inserted 1,078 buffers in 472 nets in its first round (R7's inserted
131) and 67 in its last, and 23 of them stand in the 10 um square: 18 on the select
lines of the read multiplexers, four on the transfer buffer's swap lines and one on a
scan link. The legalization after each repair round pushed bit 2's trees together, and
the bin ended with 0.94 of cell area and 32.4 signal pins per um2, the most of the core's 4,656 bins
(median 12.4, 99th percentile 18.4, next bin 27.6). The global router had no overflow,
but used 97% of M2, 93% of M3, 91% of M4 and 93% of M5 in that bin, third of all bins
over M2 to M5 (usage includes the 25% held back and the supply's blockages).

Fix
---

With ``READ_MUX_PADDING`` above zero, the global route stage pads every cell of the
read multiplexer trees by that many sites on each side (three sites are 0.16 um) and
legalizes before its first route, and each legalization after a repair round keeps that
padding. The trees are
found from the butterfly's read data nets through nets of one load, and the stage stops
if it finds none. The tree buffers keep their eight sites.

Figures at global route
-----------------------

H1 is the global route stage with the padding, on R8's own scan-order database (copied
from D9's build, with the stages before it not run again), at two threads. R8 ran at
four. A run of the unchanged stage at two threads on the same database gave R8's
figures through its first route (644,312 um, the same 751 failing endpoints) and its
first slew repair (1,078 buffers in 472 nets), so the stage does not depend on the
thread count; it was stopped there to make room for H2, the same stage with two sites
of padding (``READ_MUX_PADDING=2``).

H1's stage, before and after its repair rounds:

.. code-block:: text

   read multiplexers: 2751 cells padded by 3 sites
   max displacement            5.4 u
   corner routed SS max: worst -245.7 ps, 644 endpoints
   corner routed FF min: worst -32.1 ps, 122 endpoints
   corner repaired SS max: worst -13.4 ps, 13 endpoints
   corner repaired SS min: worst 3.0 ps, 0 endpoints
   corner repaired FF min: worst -8.7 ps, 68 endpoints

The local figures are taken on 2.16 um bins of the core (4,656 outside the macros and
their halos), from the cells' areas and signal pins and from the global router's usage
of each gcell, which the database keeps:

==============================================  ===============  ===============  ===============
Global route, after repair                      R8               H1 (3 sites)     H2 (2 sites)
==============================================  ===============  ===============  ===============
setup at SS                                     -2.5 ps (5)      -13.4 ps (13)    -16.9 ps (22)
setup TNS at SS                                 -4.8 ps          -44.9 ps         -151.8 ps
hold at SS / FF                                 +7.1 / -4.0 ps   +3.0 / -8.7 ps   +3.9 / -14.8 ps
hold endpoints below zero at FF                 2                68               24
wire of the first route                         644,312 um       658,230 um       650,107 um
buffers of the first slew repair                1,078            1,259            1,081
overflow                                        0                0                0
standard-cell area                              20,229 um2       20,246 um2       20,232 um2
bin at x 131.76, y 66.96: cell area             0.94             0.64             0.74
same bin: signal pins per um2                   32.4             19.5             20.8
same bin: usage of M2 to M5                     0.93             0.89             0.91
x 130.5-134.5, y 66.5-70.5: cell area, pins     82%, 338         69%, 273         74%, 290
highest pin density of the core, per um2        32.4             24.0             23.8
bins over 20 pins per um2                       22               15               21
bins over 0.90 usage of M2 to M5                18               27               32
highest usage of M2 to M5 (bin)                 0.948 (129.60,   0.943 (131.76,   0.930 (129.60,
                                                62.64)           62.64)           62.64)
==============================================  ===============  ===============  ===============

The padding does what it is meant to do at the square: bit 2's bin falls from 0.94 to
0.64 of cell area and from 32.4 to 19.5 pins per um2 with three sites, and the core's
highest pin density from 32.4 to 24.0. On the scan-order database alone, before any
repair, three sites lower the highest bin from 26.4 to 22.1 pins per um2. The cost is
elsewhere. The padded trees push the line store's dense neighbours apart, so the first
route needs 1% (two sites) to 2% (three sites) more wire, more bins pass 0.90 of M2 to
M5, and the stage ends 11 to 14 ps worse in setup and 5 to 11 ps worse in hold at FF
than R8. With three sites bit 2's trees stay centred on the strap pair but spread (23 and
17 of their cells within 2 um of each tree's median in R8, 18 and 11 in H1), and the
core's highest usage now lies 4 um south on the same pair (0.943 at x 131.76, y 62.64 um).
The flow keeps ``READ_MUX_PADDING`` at 0, so the padding is off, because it is judged
only at global route and the timing that it costs there has not been won back.

Not run
-------

No detailed route was run on H1 or H2, so it is not shown that the router clears the
square or that no new one appears where the congestion moved. The route of the whole
block takes 33 GB and four hours. OpenROAD's ``detailed_route`` has no option to route
one window of a block, and its worker dump needs a full run first, so no smaller check
was made. The unchanged stage at two threads was not run to its end. The padding is set
from the global route stage on, and neither the tree stage's legalization nor the ECO
stage's (``flow/eco.tcl``) sets it. The M5 strap pair through the square, and the gate
trees' buffers in it, were not changed.
