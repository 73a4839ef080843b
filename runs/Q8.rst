Q8 and Q9: the whole sign-off runs after the threshold-voltage ECO
==================================================================

Q8 is ``make signoff`` on commit 65f4ab0 in the release build's folder, the folder of
release 1.0 (runs D11 and Q6), in the release checkout brought forward from 6c69329.
Commit 65f4ab0 adds the threshold-voltage ECO (``flow/eco_vt.tcl``, run V2) as the
stage before the finish; the flow's files of every earlier stage are those of 0b6fcb5,
so the content stamps kept every stage up to the detailed route (D11), and make began
with the extraction of ``10_route.odb``. Its log's first stages:

.. code-block:: text

   EXTRACT_DB=build/varde_dpc/10_route.odb EXTRACT_SPEF=build/varde_dpc/10_route.spef ... flow/extract.tcl ...
   ... openroad -no_init -threads 8 -exit flow/eco_vt.tcl > build/varde_dpc/logs/11_vt.log ...
   ... openroad -no_init -threads 8 -exit flow/finish.tcl > build/varde_dpc/logs/finish.log ...
   ... python3 flow/gds.py build/varde_dpc/final.def build/varde_dpc/final.gds ...

The ECO stage, at the flow's 8 threads, made the same 69 swaps as V2 at 4 (its swap
list is the same, line by line) in 477 s, with the same figures. The whole sign-off
run (``signoff run signoff/varde_dpc.toml -j 8 --record``) then ended

.. code-block:: text

   SIGNOFF OPEN varde_dpc (not signed off): 25 passed; open: rtl, routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

with ``signoff/pending`` as commit 65f4ab0 left it: the slack, electrical and port skew
rows removed, so that those checks had to pass. The make ran from 20:14 to 21:42 UTC,
about 87 minutes, beside a CI run (``.ci/run`` on a clean clone of 8f3e39b, at the
lowest priority, which passed in 1,114 s).

==========================================  ================================================
Check                                       Q8 result (Q6 before the ECO in brackets)
==========================================  ================================================
slack                                       pass: setup +9.3 ps at SS (-1.8), +114.2 ps at
                                            TT, +160.9 ps at FF; hold +11.3 ps at SS
                                            (+5.9), +9.7 ps at TT (-1.4), +2.7 ps at FF
                                            (-10.4); the shift mode's worst hold is the
                                            same, its setup +455.5 ps at SS
electrical                                  pass: no pin over 320 ps of slew (6 at SS and 4
                                            at FF in Q6); worst 319.5 ps at SS
                                            (``_103584_/B2``), 300.8 ps at TT, 317.8 ps at
                                            FF (a scan-enable pin of the line store)
clocks                                      pass: core_clk port skew 42.5 ps at SS (50.3),
                                            31.5 ps at TT, 27.1 ps at FF, 0 of 417 port
                                            registers over; clock pin slew at TT 56.8 ps
routing                                     175 router markers (the same), on the same
                                            wires
lvs                                         25 shorts (the same), 0 of 71,569 nets open
rtl                                         117 of 12,627 registers differ (the 'tool:'
                                            row; tried again under version 1.6d, the same
                                            registers)
every other check                           pass, as in Q6
==========================================  ================================================

Other figures of Q8, each the same as Q6's: 70,532 placed cells, 11,324 um2 of standard
cells, static IR drop 1.79% (12.5 mV) on VDD and 1.85% (12.9 mV) on VSS, 63.2 mW on
the workload at TT, 522,965 um of wire and 814,916 vias, DRC 0 markers in 74 of 368
windows, lines and branches covered 100% (985 and 391), mutants 30 of 30 and 18 of 20,
gate-level bench 24 of 24. The swaps change no cell's size, so the area, the wires and
the figures that rest on them stay as they were; the power stays at 63.2 mW to 0.1 mW.

The project's checks in the same make: SLVT share 12.6% placed and 12.4% finished (8,726
of 70,532 cells; ``make check-slvt-final``, new in 65f4ab0), register fanout 32, clone
check (379 copies, 0 differ) on the placed and the finished database, utilization 56.2%
and 59.8%, floorplan and scan targets, the four-state reset simulation and the scan
shift of all eight chains through the final netlist pass, and the selftests fail as
they should. The clock check fails on the tree database as before (87.6 ps skew and
398.7 ps insertion at SS, 60.0 ps skew at FF), so the clock selftest did not run and
``make signoff`` ended with status 2, as in Q6.

``runs/signoff.csv`` is as Q8's ``--record`` wrote it. The rows of the pending list
that stand (routing, LVS shorts, the rtl 'tool:' row and the project's clock check)
give Q6's figures, which Q8 repeats.

Q9
--

Q9 is ``make signoff`` again in the same folder on commit 11f6be1, whose ECO stage keeps
each round only if it does not lower the corners' worst slacks (run V2, section The
round guard; commit 5db2681 added the guard, 11f6be1 corrected its comment). The
stage's script had changed, so its content stamp made make run it again, and then the
finish, the GDS, the views, the whole sign-off run and the project's checks (22:41 to
about 23:55 UTC, beside a CI run on a clean clone of 11f6be1, which passed in 1,158 s).
The stage made the same 69 swaps as Q8, line by line, and every figure of the sign-off
run's report equals Q8's but the RTL simulation's time:

.. code-block:: text

   SIGNOFF OPEN varde_dpc (not signed off): 25 passed; open: rtl, routing, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks gave Q8's results, the clock check's failure and the status 2 of
``make signoff`` included. ``runs/signoff.csv`` is as Q9's ``--record`` wrote it.
