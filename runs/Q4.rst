Q4 and Q5: whole sign-off runs on D9
=====================================

The ECO route of D9 was stopped (run E7), so D9's routed database was finished without
the ECO stage (``make signoff ECO=0``, on the build of commit 93055f5). That make
rebuilt the finish, the GDS, the views and the picture (``runs/route.png``), ran the
whole sign-off run Q4 (``signoff run signoff/varde_dpc.toml -j 8 --record``, 3,754 s)
and then the project's checks. Q4 ended

.. code-block:: text

   SIGNOFF FAIL varde_dpc (not signed off): 22 passed; failed: routing, lvs, clocks; open: rtl, slack, electrical

because routing, the lvs shorts and one port skew item had no row in
``signoff/pending``. Those rows were added and the slack and electrical rows renewed
with Q4's figures (commit e09b593), and the whole run was made again on the same build
as Q5 (3,543 s), which gave Q4's figures and ended

.. code-block:: text

   SIGNOFF OPEN varde_dpc (not signed off): 22 passed; open: rtl, routing, lvs, slack, clocks, electrical

so every check that fails stands under a row of the pending list.

==========================================  ================================================
Check                                       Q4 result
==========================================  ================================================
lock, placement, size, structure, grid,     pass
design, crossings, parasitics, corners,
bench, coverage, power, exceptions,
constrained, sdc, macros, equiv, ir,
gatesim, drc, mutants, goals
slack                                       setup met in both modes and every corner (+5.5
                                            ps at SS, +101.5 at TT, +147.6 at FF); hold
                                            +10.0 ps at SS, +6.0 at TT, -9.9 at FF on 9 of
                                            26,588 endpoints (34.7 ps in all)
electrical                                  slew over 320 ps on 26 pins at SS (worst 355
                                            ps), 21 at TT, 42 at FF (worst 340 ps)
clocks                                      port skew of core_clk at SS 51.4 ps against 50
                                            ps (2 of 417 port registers); clock slew at TT
                                            at most 55.4 ps
routing                                     85 rule markers and 16 shorts, all in the line
                                            store square of run H1
lvs                                         13 shorts, 0 of 71,568 nets open
rtl                                         117 of 12,627 registers differ (the 'tool:'
                                            row)
==========================================  ================================================

Against Q3 (route D7), the worst hold at SS went from -29.9 ps to +10.0 ps and at FF
from -26.6 ps (113 endpoints) to -9.9 ps (9), and the slew misses at SS fell from 689
to 26 pins, which is the work of the K4 tree, the chain order along it (S2) and the 25%
slew margin (R8). The markers rose from Q3's one to D9's 97, because R8's slew repair
packed the read multiplexers of bit 2 under an M5 strap pair (run H1). The worst hold
paths end behind the line store's chain and split clock buffers (run T1).

Other figures of Q4: static IR drop 1.79% on VDD and 1.85% on VSS, power 63.2 mW on
the workload at TT, 523,705 um of wire and 813,222 vias, 70,531 placed cells,
11,323 um2 of standard cells and 8,778 um2 of macros, lines and branches covered 100%
(985 and 391), mutants caught 30 of 30 (all) and 18 of 20 (control), gate-level bench
24 of 24, DRC 0 markers in 74 of 368 windows.

The project's checks in the same make: SLVT share 12.6%, register fanout 32,
clone check (379 copies), utilization 56.2% and 59.8%, floorplan and scan targets, the
four-state reset simulation and the scan shift of all eight chains through the final
netlist pass, and the selftests of the own checks fail as they should. The clock check
fails as in K4 (87.6 ps skew and 398.7 ps insertion at SS against 22 and 300 ps).
Because the clock selftest takes the clock check's own pass as its good run, that
selftest and the clone list selftest after it did not run in this make.
