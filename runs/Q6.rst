Q6, V1 and Q7: the release run on route D11
============================================

The release build began from an empty build folder on a clean checkout of commit
1483e41 (global route R9, run D10) and was taken up on commits d7d21d8 and 0b6fcb5
(detailed route D11). The flow's files of those commits differ from 1483e41's only in
``ROUTE_THREADS`` (14, was 12) and in comments, and the content stamps rebuilt only the
stages whose inputs changed: the detailed route, the finish, the GDS, the views and the
route picture. On 0b6fcb5, ``make signoff`` in that build went straight to the whole
sign-off run, as its log's first lines show, and then to the project's checks
(15:33 to 16:45 UTC, 72 minutes).

Q6 is that make's whole sign-off run (``signoff run signoff/varde_dpc.toml -j 8
--record``, about 3,420 s). V1 is ``signoff run signoff/varde_dpc.toml --release -j 7
--out build/signoff_release`` on the same build, started beside Q6 and ended in
3,559 s; it read ``runs/signoff.csv`` as Q6 wrote it (its record check compared 17
figures within 2%). Q6 ended

.. code-block:: text

   SIGNOFF OPEN varde_dpc (not signed off): 22 passed; open: rtl, routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

and V1, which takes no pending row,

.. code-block:: text

   SIGNOFF FAIL varde_dpc (not signed off): 23 passed; failed: rtl, routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars therefore fail only on the six checks that stand in
``signoff/pending``. The rows still gave Q4's figures, so they were renewed with Q6's
(commit 6c69329), and the whole run was made again on the same build as Q7
(see below).

==========================================  ================================================
Check                                       Q6 result (Q4 on route D9 in brackets)
==========================================  ================================================
lock, placement, size, structure, grid,     pass
design, crossings, parasitics, corners,
bench, coverage, power, exceptions,
constrained, sdc, macros, equiv, ir,
gatesim, drc, mutants, goals
slack                                       setup -1.8 ps at SS on 1 of 26,695 endpoints
                                            (+5.5), +114.2 ps at TT, +161.0 ps at FF; hold
                                            +5.9 ps at SS (+10.0), -1.4 ps at TT on 2
                                            endpoints (+6.0), -10.4 ps at FF on 32 of
                                            26,588 endpoints, 82.5 ps in all (-9.9 on 9)
electrical                                  slew over 320 ps on 6 pins at SS (26), worst
                                            338 ps; 0 at TT (21); 4 at FF (42), worst 321
                                            ps
clocks                                      port skew of core_clk at SS 50.3 ps against 50
                                            ps on 2 of 417 port registers (51.4); 36.2 ps
                                            at TT, 29.8 ps at FF; clock slew at TT at most
                                            56.8 ps (55.4)
routing                                     175 router markers (85 rule markers and 16
                                            shorts): 73 end-of-line keep-out, 51 shorts,
                                            21 metal spacing, 17 end-of-line spacing, 11
                                            cut spacing, 2 cut shorts
lvs                                         25 shorts (13), 0 of 71,567 nets open
rtl                                         117 of 12,627 registers differ (the 'tool:'
                                            row; 117)
==========================================  ================================================

The setup miss is one path, from ``u_integrator.g_unit[0].u_butterfly.position_upper_delay[10]``
to the enable of the clock gate of line 1, point 11 of the line store. The worst hold
path at FF, ``u_integrator.u_line_store.compute[387]`` to
``u_integrator.u_line_store.shifted[547]``, launches from a leaf of point 19's gate
subtree at 204.4 ps and captures behind the transfer gate's subtree and a chain clock
buffer (``chain_clk_144``) at 258.9 ps: 54.5 ps of skew between registers with one
OAI22 between them, the same family of paths as in Q4 (run T1). Of the 175 markers,
158 lie inside x 129 to 134 um and y 62 to 72 um (141 in the square of run H1) and 17
near x 153 um, y 72 um, at the root buffer of the gate tree of line 0, point 2; the
router's own count after iteration 6 was 203 (run D11). D11 routes R9, which came from
the same flow as R8 and D9 but not the same database, so its markers, slack and slew
differ from D9's by route, not by a change of the flow.

Other figures of Q6: static IR drop 1.79% (12.5 mV) on VDD and 1.85% (12.9 mV) on
VSS, power 63.2 mW on the workload at TT, 522,965 um of wire and 814,916 vias, 70,532
placed cells, 11,324 um2 of standard cells and 8,778 um2 of macros, 62,544 cells
against the size check's ceiling, lines and branches covered 100% (985 and 391),
mutants caught 30 of 30 (all) and 18 of 20 (control), gate-level bench 24 of 24 on
the synthesized and the routed netlist, equiv 12,894 of 12,894 registers proved, DRC
0 markers in 74 of 368 windows.

The project's checks in the same make: SLVT share 12.6% (8,184 of 65,015 cells),
register fanout 32, clone check (379 copies, 0 differ), utilization 56.2% and 59.8%,
floorplan and scan targets (0 misses), the four-state reset simulation and the scan
shift of all eight chains through the final netlist pass, and the selftests of the own
checks fail as they should, the clone list's included. The clock check fails on the
tree database as in K4 (87.6 ps skew and 398.7 ps insertion at SS, 60.0 ps skew at FF,
against 22 and 300 ps), so the clock selftest, whose good run is that check's pass, did
not run, and ``make signoff`` ended with status 2.

Q7
--

Q7 is the whole run again on the same build after the rows were renewed (``signoff run
signoff/varde_dpc.toml -j 8 --record`` in the release checkout at 6c69329, 2,951 s,
alone on the machine but for a global route beside it). It gave every figure of Q6
unchanged, left ``runs/signoff.csv`` as Q6 wrote it, and ended

.. code-block:: text

   SIGNOFF OPEN varde_dpc (not signed off): 22 passed; open: rtl, routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

so every check that fails stands under a row of the pending list with Q6's figures.
The rtl row, a 'tool:' row, was tried again in Q6 and Q7 under the command's version
1.6d, the version of run L6, and gave the same 117 registers.
