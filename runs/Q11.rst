Q11: the whole sign-off run after the clock path swaps
======================================================

Q11 is ``make signoff`` on commit c540ba2 in the working checkout, with no file changed
(``git status`` empty), in the build folder of Q10 (placement P11, tree C14, global
route R14, route D14, all made from an empty folder on commit a2f08b7's flow). The
content stamps kept every stage up to the route's extraction. The threshold-voltage
ECO (357 s at two threads, 356 swaps, the same as run V3's), the finish (42 s) and the
GDS (7 s) had been made in this folder just before, by ``make
build/varde_dpc/final.gds`` with c540ba2's stage scripts and settings before that
commit was made, and their stamps held, so ``make signoff`` began with the views.
``signoff/pending`` was c540ba2's: the FF hold row of Q10 removed, the slew, clock pin
slew, rtl and clock_skew rows kept. ``make signoff`` took 2,892 s on this machine (15
cores) with the sign-off run at 8 jobs.

The whole sign-off run (``signoff run signoff/varde_dpc.toml -j 8 --record``) ended

.. code-block:: text

   SIGNOFF OPEN varde_dpc (not signed off): 25 passed; open: rtl, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

so every check that fails stands in ``signoff/pending``, and no pending row is stale.

==========================================  ================================================
Check                                       Q11 result
==========================================  ================================================
slack                                       pass: setup +5.9 ps at SS, +122.6 ps at TT,
                                            +179.2 ps at FF; hold +14.1 ps at SS, +9.8 ps
                                            at TT, +0.6 ps at FF
                                            (``u_integrator.u_line_store.shifted[1316]`` to
                                            ``compute[580]``)
electrical                                  open: 6 pins over 320 ps of slew at SS, worst
                                            324.0 ps (``u_gate_transfer.u_icg_split_13/SE``),
                                            2 at TT, 3 at FF (worst 325.3 ps)
clocks                                      open: clock pin slew at TT 89.5 ps on 6 of
                                            12,909 pins (mask fetch lane 8's
                                            ``weight_bank``); core_clk port skew 34.3 ps at
                                            SS, 27.3 ps at TT, 24.6 ps at FF, 0 of 420
                                            port registers over
rtl                                         open: 6,521 of 12,251 registers differ (the
                                            'tool:' row)
equiv                                       pass: 12,998 registers, 110 outputs, 899 macro
                                            inputs
routing, lvs                                pass: 0 markers, 0 of 70,970 signal nets open,
                                            0 shorts
ir                                          pass: 1.90% (13.3 mV) on VDD, 1.85% (13 mV) on
                                            VSS
power                                       pass: 64.4 mW on the workload at TT
drc                                         pass: 0 markers (258 rules run)
coverage, mutants, gatesim                  pass: 100% of lines and branches; 30 of 30
                                            and 18 of 20 mutants; 24 of 24 gate-level
                                            items
every other check                           pass
==========================================  ================================================

Other figures: 69,935 placed cells, 11,434 um2 of standard cells, 514,977 um of wire
and 813,101 vias, as in Q10 (the swaps change no cell's size and no wire).
``runs/signoff.csv`` is as Q11's ``--record`` wrote it.

The project's checks in the same make: SLVT share 12.5% placed and 12.0% finished
(8,400 of 69,935 cells), register fanout 32 with no core_clk register over 32, clone
check 483 copies with 0 differing on the placed and on the finished database,
utilization 56.2% and 59.9%, floorplan and scan targets pass; the clock check fails on
C14's tree (56.0 ps of skew and 384.6 ps of mean insertion at SS, 37.2 ps at FF). The
11 self-test cases of ``make check-selftest`` each failed their check as they should,
and the clone list refused its bad input; the clock self test on the tree database did
not run (see the README, section Checks). The four-state reset simulation and the scan
shift of all eight chains through the final netlist pass. ``make signoff`` ended with
status 2, for the open sign-off verdict and the clock check.

The scan shift simulation in the same make, on ``final.odb`` (excerpt of its output):

.. code-block:: text

   PASS chain 0: 1803 flops on core_clk, 3606 bits, output inverted
   PASS chain 1: 1803 flops on core_clk, 3606 bits, output inverted
   PASS chain 2: 1802 flops on core_clk, 3606 bits, output true
   PASS chain 3: 1803 flops on core_clk, 3606 bits, output inverted
   PASS chain 4: 1802 flops on core_clk, 3606 bits, output true
   PASS chain 5: 1803 flops on core_clk, 3606 bits, output inverted
   PASS chain 6: 1802 flops on core_clk, 3606 bits, output true
   PASS chain 7: 291 flops on ring_clk, 3606 bits, output inverted
   PASS scan_shift: 8 chains

The floorplan and scan target check on ``7_dplace.odb`` counts the same chain lengths.

After the run only the reasons of the slew and clock pin slew rows in
``signoff/pending`` were given Q11's figures; no row was added or removed.
