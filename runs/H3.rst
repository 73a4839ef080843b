H3: strap pair windows at global route
======================================

Route D9, and Q4 on it, ended with 85 rule markers and 16 shorts, all in x 131 to
134 um, y 63 to 72 um, where bit 2's read multiplexer trees of the line store sit
across the M5 strap pair at x 132.000 to 132.312 um (run H1). H1's padding of every
read multiplexer cell relieved the square at global route but ended 11 to 14 ps worse
in setup than R8. This record reads R8's global route in the square again and tries
two changes that act on the square alone: padding the cells of dense windows along a
strap pair (H3) and holding back M4 and M5 capacity in those windows (H4). Both are
judged at global route on R8's scan-order database.

Reading of R8
-------------

The square's gcells (7 x 17 gcells of 0.57 um, x 130.53 to 134.52 um, y 62.70 to
72.39 um) in R8's ``9_grt.odb``, with the usage that the database keeps (it includes
the 25% held back and the supply's blockages), and the gcells of each net's guides
there, split by whether the net has a pin in the square:

=====  =====  ============  ============  ==============  ==============
Layer  Usage  Local signal  Local clock   Through signal  Through clock
=====  =====  ============  ============  ==============  ==============
M2     92%    1,615         122           46              19
M3     88%    1,552         127           56              4
M4     89%    578           105           81              207
M5     87%    773           114           53              17
M6     78%    210           20            211             39
M7     59%    201           21            76              2
=====  =====  ============  ============  ==============  ==============

465 nets have a pin in the square and 94 only pass through it. On M2 and M3, where 56
of D9's 97 markers lie, the nets passing through take 3.5% of the guides' gcells, so
no routing change can free much there. On M4 they take 30%, and 207 of their 288
gcells there are clock nets, mostly the top nets of the line store's gate trees, which
cross the strap pair's M4 pads on their way east and west.

The pins are the cause. Along each of the 21 strap pairs, windows of the pair's width
and 1 um on each side, 2.16 um tall and stepped by 0.54 um, give on the scan-order
placement (the stage's input) a median of 10.6 signal pins per um2, a 99th
percentile of 16.8 and a highest window of 25.2. Only the pair at x 132 um has
windows over 20, six of them, from y 65.9 to 70.7 um. After R8's stage there are 23
such windows (18 on that pair, from y 61.0 to 72.9 um, and five on the pairs at
x 121.2 and 153.6 um), and the highest is 26.4. The trees are dense under the pair
before the stage, and its slew repair spreads the density south. In the 2.16 um bin
at x 131.76, y 66.96 um the repair added one buffer (BUFx6f), but the legalization
that followed pushed eight tree cells (OA22x2) in from the west, from 22.5 to 31.1
signal pins per um2 by cell centre (32.4 by pin, run H1). Of the 17 repair buffers
within x 128 to 136 um, y 63 to 73 um, 15 isolate loads (BUFx6f to BUFx16f).

Two further findings came from the reading:

* ``set_global_routing_region_adjustment`` on a region that reaches over a macro
  gives the router's edges of zero capacity there 65,533 to 65,534 tracks (GRT-0113
  and GRT-0114, "Underflow in reduce"): with a window at x 56.4 um over a mask
  bank, dense only because the macro's own pins were counted, M2 to M4 grew from 621,360, 886,170 and 674,813 derated tracks to 2,062,745,
  2,327,386 and 2,116,235. The windows therefore count no macro's pins, and then the
  three windows of the scan-order placement take 326 tracks of M4 and 376 of M5 with
  no underflow.
* Every legalization in the stage sets each cell back to its row's orientation, which
  undoes the tree stage's ``optimize_mirroring``. R8's ``9_grt.odb`` has 1,496 cells
  mirrored against 21,477 in ``8_scan_order.odb``. On the scan-order placement
  ``detailed_placement`` alone raises the half-perimeter wire from 417,752 to
  422,603 um (19,981 cells turned, 1,256 of them in the clock tree), and
  ``optimize_mirroring`` after it brings it to 416,943 um (19,804 cells mirrored).
  Any change that legalizes before the first route (H1 and H3 here) therefore starts
  from a first route that is 2% longer (657,794 um against R8's 644,312 um) with a
  different clock tree estimate (hold at FF -61.1 ps against -25.7 ps), and R8 meets
  the same loss one round later.

Changes
-------

The global route stage finds the strap pairs from the supply's M5 wires and, before
its first route and before each legalization after a repair round, the windows over
``ROUTE_STRAP_PIN_DENSITY`` (20 signal pins per um2, about the highest 0.1% of
windows). ``ROUTE_STRAP_PADDING`` pads the combinational cells in them that drive no
clock net by that many sites on each side, and the padding stays on. With
``ROUTE_STRAP_ADJUSTMENT`` above zero, each new run of windows on a pair gets that
share of its tracks held back on ``ROUTE_STRAP_LAYERS`` (M4 and M5), so that the nets
without a pin there route around it or over it on M6 and M7. No cell is moved by the
adjustment. ``ROUTE_MIRRORING`` runs ``optimize_mirroring`` after each legalization
of the stage. All three are off.

Figures at global route
-----------------------

Both runs start from R8's ``8_scan_order.odb`` (the build folder's stamps matched it,
so only the global route stage ran) at four threads under ``nice`` on a shared
machine. H3 has three sites of strap padding and took 3,535 s. H4 has a strap
adjustment of 0.5 on M4 and M5 and no padding, and took 3,499 s.

.. code-block:: text

   H3  strap windows: 74 cells padded            (before the first route)
       max displacement            2.1 u
       corner routed SS max: worst -245.6 ps, 624 endpoints
       corner routed FF min: worst -61.1 ps, 118 endpoints
       [INFO RSZ-0038] Inserted 1256 buffers in 542 nets.
       strap windows: 153 cells padded            (after the first setup round)
       [INFO RSZ-0032] Inserted 550 hold buffers.
       corner repaired SS max: worst -16.2 ps, 28 endpoints
       corner repaired SS min: worst -1.8 ps, 2 endpoints
       corner repaired FF min: worst -16.5 ps, 106 endpoints

.. code-block:: text

   H4  strap region: 131.00 65.88 133.31 70.74   (with two more before the first route)
       [INFO GRT-0018] Total wirelength: 643857 um
       corner routed SS max: worst -250.6 ps, 704 endpoints
       corner routed FF min: worst -24.8 ps, 128 endpoints
       [INFO RSZ-0038] Inserted 1106 buffers in 478 nets.
       strap region: 131.00 70.74 133.31 72.90   (after the first setup round)
       [INFO RSZ-0032] Inserted 107 hold buffers.
       corner repaired SS max: worst -13.1 ps, 6 endpoints
       corner repaired SS min: worst 2.0 ps, 0 endpoints
       corner repaired FF min: worst -16.7 ps, 39 endpoints

The square is x 131 to 134 um, y 63 to 72 um for cells and pins and the gcells above
for usage. Guide length is the sum of the guides' lengths less one gcell each, taken
the same way on every database, because the stage prints the router's wire length
for its first route only. The usage includes the capacity held back, so H4's held-back
M4 and M5 count as used in its windows. Windows are those of the rule, counted by pin.

==============================================  ===============  ===============  ===============  ===============
Global route, after repair                      R8               H1 (all trees)   H3 (padding)     H4 (adjustment)
==============================================  ===============  ===============  ===============  ===============
setup at SS                                     -2.5 ps (5)      -13.4 ps (13)    -16.2 ps (28)    -13.1 ps (6)
setup TNS at SS                                 -4.8 ps          -44.9 ps         -284.8 ps        -39.9 ps
hold at SS / FF                                 +7.1 / -4.0 ps   +3.0 / -8.7 ps   -1.8 / -16.5 ps  +2.0 / -16.7 ps
setup at FF                                     +174.3 ps        +178.6 ps        +171.5 ps        +184.7 ps
hold cells of the hold repair                   264              171              550              107
buffers of the first slew repair                1,078            1,259            1,256            1,106
wire of the first route                         644,312 um       658,230 um       657,794 um       643,857 um
guide length after the last route               510,081 um       518,253 um       517,776 um       521,269 um
overflow (gcells over capacity)                 0                0                0                0
standard-cell area                              20,229 um2       20,246 um2       20,279 um2       20,264 um2
square: cell area, signal pins per um2          0.79, 21.4       0.74, 19.3       0.69, 16.1       0.80, 20.4
square: usage of M2, M3, M4, M5                 92, 88, 89, 87%  91, 91, 87, 89%  92, 90, 90, 91%  92, 90, 89, 87%
square: through-net gcells on M2, M3, M4, M5    65, 60, 288, 70  116, 109, 321,   140, 109, 410,   75, 104, 165, 79
                                                                 110              129
square: local-net gcells on M2, M3, M4, M5      1,737, 1,679,    1,666, 1,712,    1,549, 1,600,    1,842, 1,735,
                                                683, 887         663, 875         512, 816         606, 505
bin at x 131.76, y 66.96: signal pins per um2   32.4             19.5             16.9             25.1
highest pin density of the core, per um2        32.4             24.0             25.5             27.4
strap windows over 20 pins per um2              23               24               0                22
==============================================  ===============  ===============  ===============  ===============

H3 does what it aims at in the square. The windows over 20 pins per um2 vanish, the
square's pin density falls from 21.4 to 16.1 per um2 and the local nets' gcells there
by 5% (M3) to 25% (M4). The usage of M2 to M5 in the square does not fall, because nets that
now pass through it take the room (410 through-net gcells on M4 against 288), and the
highest bin of the core moves to x 127.44, y 58.32 um on the line store's next tree
pair (25.5 pins per um2). The cost is in timing. The rule padded 74 cells before the
first route and found 23, 153 and 20 cells in dense windows after the next three
rounds. After the first setup round the stage stood at -49.1 ps of setup and -36.8 ps
of hold (R8: -24.3 and -17.7 ps), the hold repair inserted 550 cells against R8's 264,
and the stage ends at -16.2 ps of setup and -16.5 ps of hold at FF. The worst setup paths end in the
butterfly's multiplier (``partial_middle``), as in R8, outside the square. H3 thus
fails both the setup limit of this work (R8's -2.5 ps less about 2 ps) and the hold
repair, and ``ROUTE_STRAP_PADDING`` stays at 0.

H4 moves no cell before its first route, which comes out within 0.1% of R8's wire
(643,857 against 644,312 um) and within 2 ps of its first timing, with no underflow of
the router's capacities. The through-nets leave the square on M4 as intended (165
gcells against 288, the clock nets' 207 falling to 79), and the local nets give up M5
there (505 gcells against 887) for M2 and M3 (1,842 and 1,735 against 1,737 and
1,679). The pins stay where they are (20.4 per um2 in the square, 25.1 in the bin at
x 131.76, y 66.96 um), so the M2 and M3 demand that carries most of D9's markers does
not fall. The repair rounds then part from R8's: after the first setup round the
stage stood at -34.3 ps of setup and -29.8 ps of hold (R8: -24.3 and -17.7 ps), and it
ends at -13.1 ps of setup and -16.7 ps of hold at FF with 107 hold cells against R8's
264. Its worst setup paths end in the butterfly's multiplier (``partial_middle``), as
R8's and H3's do, outside the windows. H4 also fails the setup limit of this work,
and ``ROUTE_STRAP_ADJUSTMENT`` stays at 0.

Neither change keeps setup at global route, and the figures do not show that either
removes D9's markers. H3 takes the pins out of the windows but fills the square with
through-nets, and H4 clears M4 of through-nets but leaves the pins. The worst paths of
all three runs lie in the multiplier, so the losses against R8 come from the repair
rounds' response to a changed route rather than from the square's own nets. The
square stays open.

Not run
-------

No detailed route was run on H3 or H4, so it is not shown that the router clears the
square or what it does where the density and the through-nets moved. Each stage ran
once, and the stage's repair rounds move setup by several ps from small changes of the
first route (H1 and H3 start from a 2% longer first route than R8, H4 from a nearly
equal one), so one run does not separate an option's own cost from that spread.
``ROUTE_MIRRORING`` was not run through the stage, only measured on the scan-order
placement as above. A first attempt at H3 was ended by the kernel's out-of-memory
killer when the machine ran out of memory, and a second one stopped when the stage's
script was edited while it ran. The strap adjustment's interaction with macros was
probed in a global route session without ``pin_access``. The strap pairs themselves
and the clock tree's gate-tree nets were not changed.
