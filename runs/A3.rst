A3: the threshold-voltage ECO at global route, and the padded read multiplexers
================================================================================

The padding of the read multiplexers (``READ_MUX_PADDING``, run H1) relieves the marker
square of the line store at global route but costs 11 ps of setup there, and it was
left off because that cost had not been won back. The threshold-voltage ECO (run V2)
won 11 ps of setup on route D11 with one swap. A3 asked two things at global route,
before a 5.5-hour route is spent on the padding: does the global route stage with the
padding repeat H1 on the release build's database, and can the ECO's passes be judged
on a global-route database?

The padded global route
-----------------------

The global route stage ran with ``READ_MUX_PADDING=3`` at 8 threads in the side build
of run A2 (``make groute READ_MUX_PADDING=3 THREADS=8`` on commit a31e7d4, from R9's
``8_scan_order.odb``). Its first lines are H1's, figure for figure:

.. code-block:: text

   read multiplexers: 2751 cells padded by 3 sites
   max displacement            5.4 u
   corner routed SS max: worst -245.7 ps, 644 endpoints
   corner routed SS min: worst -17.9 ps, 2 endpoints
   corner routed FF max: worst 147.5 ps, 0 endpoints
   corner routed FF min: worst -32.1 ps, 122 endpoints

It was stopped in its repair rounds, to leave the cores to the whole sign-off run Q9,
so its repaired figures are H1's only by that likeness, not by a run.

The ECO's passes on a global-route estimate
-------------------------------------------

``runs/A3_probe.tcl`` loads a global-route database with the three corners, routes it
again globally, estimates the wires from that route, reads the functional SDC and then
runs the ECO stage's procedures and rounds as they stand in ``flow/eco_vt.tcl``. It ran
on R9's own ``9_grt.odb`` (the release build's, without padding), at 4 threads, twice:
with the stage of commit 65f4ab0 and with the stage of commit 11f6be1, which keeps a
round only if the corners' worst setup and hold slacks, each capped at its margin, do
not sum lower than before it.

=======================  ===============  ==================  ==================
R9, global-route         before           65f4ab0 (587        11f6be1 (208
estimate                                  swaps)              swaps)
=======================  ===============  ==================  ==================
setup at SS              -5.9 ps (13)     -8.6 ps (2)         -3.0 ps (1)
hold at SS               +5.5 ps          +2.2 ps             -1.6 ps (1)
hold at TT               +5.9 ps          -3.9 ps (3)         -3.2 ps (2)
hold at FF               -2.4 ps (13)     -8.7 ps (9)         -8.3 ps (25)
=======================  ===============  ==================  ==================

With 11f6be1 the first round (24 setup and 170 hold swaps) was undone:

.. code-block:: text

   eco_vt: pass 1, 24 setup, 170 hold and 0 slew swaps
   eco_vt: pass 1 undone (194 swaps): it took the worst slacks from 7.7 to -28.2 ps in sum
   eco_vt: 45 clock buffer swaps for hold

A third session, the same probe with each round's sums printed, showed why the undone
round still left its mark: after it, the timer's own worst setup slack of each corner
read -1,542 ps at SS, -1,290 ps at TT and -1,144 ps at FF, where the path search that
the stage uses read +2.9, +113.9 and +164.9 ps, and once the swaps were undone the sum
stood at -42.8 ps, not at the 7.7 ps of the start. On estimated wires a swap makes the
timer estimate the swapped cell's nets again, and undoing it does not bring the global
route's estimate back; what the timer then reads on those nets was not read further.

So the stage cannot be judged on a global-route database, and the probe's figures are
not the stage's. The flow runs it only on the extraction of the routed database
(``10_route.spef``), where no net is estimated, and there its figures before and after
the swaps agreed with the sign-off's to 0.1 ps (runs V2, Q8 and Q9). Two weaknesses
stand: the round guard sums the path search's worst slacks, which in the state above
disagreed with the timer's own by 1.5 ns (the two were compared only in A3's
sessions, where they agreed on the unswapped database), and the per-swap rule sees only
the swapped cell and, for a clock buffer, its registers.

Whether the ECO wins back the padding's setup can be read only after a route of the
padded global route, which was not made.
