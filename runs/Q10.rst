D14 and Q10: the route and the whole sign-off run of the cloning through inverters
==================================================================================

D14
---

D14 is ``make route`` of R14's ``9_grt.odb`` (commit a2f08b7's flow, build of P11, C14
and R14), at the flow's pinned 14 threads and its cap of ten iterations, alone on the
machine but for the rtl check probes of P11 at one thread. It ran from 19:25 to 23:21
UTC (14,108 s, 34.9 GB at its peak). By the router's log and its reports after each
iteration, counted by ``runs/D12_markers.py`` (D11's square x 127 to 137 um, y 62 to 73
um; the gate tree spot near x 153 um, y 72 um; the rest) and by
``runs/D13_marker_bins.py`` (2.16 um bins):

==========  =====================  ==========================  ============================================
Iteration   Markers                Square, spot, rest          Fullest bins (markers at lower left, um)
==========  =====================  ==========================  ============================================
0           27,642 in 19 min 40 s  not reported
1           5,583 in 29 min 19 s   482, 46, 5,055              84 at (123.12, 73.44), 67 at (123.12, 58.32)
2           4,835 in 22 min 33 s   504, 11, 4,320              79 at (123.12, 71.28), 76 at (125.28, 60.48)
3           663 in 18 min 11 s     183, 0, 480                 53 at (127.44, 58.32), 50 at (123.12, 58.32)
4           237 in 12 min 36 s     10, 0, 227                  48 at (123.12, 58.32), 28 at (127.44, 58.32)
5           63 in 11 min 38 s      0, 0, 63
6           41 in 25 min 34 s      0, 0, 41                    14 at (123.12, 73.44), 7 at (118.80, 60.48)
7           27 in 28 min 55 s      0, 0, 27                    11 at (123.12, 73.44), 7 at (123.12, 58.32)
8           27 in 17 min 25 s      0, 0, 27                    the same
9           0 in 47 min 2 s        0, 0, 0
==========  =====================  ==========================  ============================================

The router stopped after iteration 9 with no marker left (D11 ended with 175 after its
last iteration, 6; D12 had 37 after iteration 6; D13 159 after iteration 4, when it was
stopped). Its iterations took a third to a half of D13's times, which were read on
another machine of the same kind, shared with other runs. From iteration 6 on, the last
markers lay west of the strap pair at x 132 um, in the bins at x 123.12, y 73.44 um and
x 123.12, y 58.32 um.

Q10
---

Q10 is ``make signoff`` on commit f05f186 in the working checkout, with no file changed
(``git status`` empty), in the build folder that this checkout's stages filled from an
empty folder on commit a2f08b7 (P11, C14, R14 and D14). The flow's files are those of
a2f08b7 in every later commit, so the content stamps kept every stage up to the detailed
route, and make began with the extraction of ``10_route.odb``.

The threshold-voltage ECO (237 s at 8 threads) swapped 342 cells: 4 for setup, 317 for
hold and 2 for slew in its three passes, 16 clock buffers for hold and 3 more cells for
hold after them:

.. code-block:: text

   eco_vt: before the swaps
   eco_vt:   SS setup -8.9 ps (3 endpoints under 0), hold 5.7 ps (0)
   eco_vt:   TT setup 123.9 ps (0 endpoints under 0), hold -4.8 ps (6)
   eco_vt:   FF setup 179.6 ps (0 endpoints under 0), hold -17.2 ps (174)
   eco_vt:   slew over 320 ps on 20 pins
   eco_vt:   port skew of core_clk at SS 34.0 ps (u_integrator.u_line_store.shifted[1826]$_DFF_P_/CLK)
   eco_vt: after 342 swaps
   eco_vt:   SS setup 5.9 ps (0 endpoints under 0), hold 14.1 ps (0)
   eco_vt:   TT setup 123.9 ps (0 endpoints under 0), hold 9.8 ps (0)
   eco_vt:   FF setup 179.6 ps (0 endpoints under 0), hold -4.7 ps (7)
   eco_vt:   slew over 320 ps on 6 pins

The whole sign-off run (``signoff run signoff/varde_dpc.toml -j 8 --record``) ended

.. code-block:: text

   SIGNOFF FAIL varde_dpc (not signed off): 22 passed; failed: routing, lvs, slack, clocks, electrical; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``signoff/pending`` as commit f05f186 left it, which still held the release
build's routing and LVS rows and none for the new layout's misses. Routing and LVS
failed only on those rows (``nothing fails under the pending row ...: remove the
row``): the route has 0 rule markers, 0 shorts and 0 of 70,970 signal nets open, and the
LVS trace 0 shorts and 0 of 70,972 nets open. The other results:

==========================================  ================================================
Check                                       Q10 result
==========================================  ================================================
slack                                       fail: hold -4.7 ps at FF on 7 of 27,066
                                            endpoints (16.8 ps in all), moment lane 15's
                                            ``pixel[6]`` to ``operand_pixel[6]``; setup
                                            +5.9 ps at SS, +122.8 ps at TT, +179.7 ps at
                                            FF; hold +14.1 ps at SS, +9.8 ps at TT
electrical                                  fail: 6 pins over 320 ps of slew at SS, worst
                                            323.9 ps (``u_gate_transfer.u_icg_split_13/SE``),
                                            2 at TT, 3 at FF (worst 325.2 ps)
clocks                                      fail: clock pin slew at TT 89.5 ps on 6 of
                                            12,909 pins (mask fetch lane 8's
                                            ``weight_bank``); core_clk port skew 34.0 ps at
                                            SS, 0 of 420 port registers over
rtl                                         6,521 of 12,251 registers differ (the 'tool:'
                                            row)
equiv                                       pass: 12,998 registers, 110 outputs, 899 macro
                                            inputs
ir                                          pass: 1.90% (13.3 mV) on VDD, 1.85% (13 mV) on
                                            VSS
power                                       pass: 64.3 mW on the workload at TT
drc                                         pass: 0 markers (258 rules run)
coverage, mutants, gatesim                  pass: 100% of 985 lines and 391 branches; 30 of
                                            30 and 18 of 20 mutants; 24 of 24 gate-level
                                            items
every other check                           pass
==========================================  ================================================

Other figures: 69,935 placed cells, 11,434 um2 of standard cells, 514,977 um of wire
and 813,101 vias. ``runs/signoff.csv`` is as Q10's ``--record`` wrote it. After the
run, ``signoff/pending`` lost the routing, LVS and register fanout rows and gained rows
for the hold, slew and clock pin slew misses, with these figures.

The project's checks in the same make: SLVT share 12.5% placed and 12.0% finished
(8,387 of 69,935 cells), register fanout 32 with no core_clk register over 32, clone
check 483 copies with 0 differing on the placed and on the finished database,
utilization 56.2% and 59.9%, floorplan and scan targets pass; the clock check fails on
C14's tree (56.0 ps of skew and 384.6 ps of mean insertion at SS, 37.2 ps at FF).
The 11 self-test cases of ``make check-selftest`` each failed their check as they should,
the new inverter case among them, and the clone list refused its bad input; the clock
self test did not run (see the README,
section Checks).
The four-state reset simulation and the scan shift of all eight chains through the
final netlist pass. ``make signoff`` ended with status 2, for the sign-off verdict and
the clock check, after 3,640 s.

After the pending list was changed, ``signoff run --only slack,electrical,clocks,routing,lvs``
on the same build (a run of its own, not a sign-off) gave routing and LVS PASS and
slack, electrical and clocks OPEN, so the new rows hold exactly the misses.
