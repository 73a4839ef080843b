V2: the threshold-voltage ECO on route D11
==========================================

The routed ECO stage (``ECO=1``, runs E1 to E8) mends slew, setup and hold with new and
resized cells, whose nets the router must lay again, and its route has not ended on
this block. V2 is the first run of a stage that mends them with no new wire: each cell
that it changes keeps its outline, pins and metal, and only its threshold voltage
changes.

Why no wire changes
-------------------

The ASAP7 libraries draw every cell three times, in RVT, LVT and SLVT. Their LEF
macros were compared line by line for OAI22xp5 and the scan flip-flop: they differ only
in the macro's name and in the layer of one obstruction (RVTN and RVTP, LVTN and LVTP,
or SLVTN and SLVTP), which is an implant layer, not a routing or cut layer. The stage
(``flow/eco_vt.tcl``) checks this again for each pair of masters that it uses: outline,
every pin shape and every obstruction on a routing or cut layer must agree. Before it
trusts that comparison, it is run on two bad inputs, and the stage stops if it takes
either of them:

.. code-block:: text

   eco_vt: the footprint comparison refuses BUFx2 for BUFx4 and NAND2xp5 for NOR2xp33, and takes BUFx2 in RVT for BUFx2 in LVT

A swap therefore leaves every wire, via and access point of the route where it was, and
the router is not run.

Method
------

The stage loads the routed database and the flow's extraction of it (``extract.tcl``),
with the SS, TT and FF libraries and the functional SDC read after the SPEF, as the
sign-off reads them. Before any swap it read the same figures as the sign-off run Q6 on
the same route, to 0.1 ps:

.. code-block:: text

   eco_vt: before the swaps, on the extracted wires
   eco_vt:   SS setup -1.8 ps (1 endpoints under 0), hold 5.9 ps (0)
   eco_vt:   TT setup 114.0 ps (0 endpoints under 0), hold -1.4 ps (2)
   eco_vt:   FF setup 161.1 ps (0 endpoints under 0), hold -10.4 ps (32)
   eco_vt:   slew over 320 ps on 10 pins
   eco_vt:   419 port registers of core_clk
   eco_vt:   port skew of core_clk at SS 50.3 ps (u_integrator.u_line_store.shifted[1830]$_DFF_P_/CLK)
   eco_vt:   port skew of core_clk at TT 36.2 ps (u_integrator.u_line_store.shifted[1830]$_DFF_P_/CLK)
   eco_vt:   port skew of core_clk at FF 29.8 ps (u_integrator.u_line_store.shifted[1830]$_DFF_P_/CLK)

(Q6 counted the slew pins per corner, 6 at SS and 4 at FF, and 417 port registers; the
stage's list of port registers has two more, which do not move the mean, since the
mean is taken over all registers.)

Each round takes, in order:

* setup: every endpoint under 5 ps at SS; the cells of its worst path, from the
  endpoint back, one Vt faster;
* hold: every endpoint under 3 ps at FF, TT and SS; the cells of its worst path, the
  nearest first and the launch register last, one Vt slower; then the capture register
  either way;
* slew: the driver of every pin over 320 ps, one Vt faster.

A swap is kept only if what it aims at improves, no pin of the swapped cell ends under
5 ps of setup or 3 ps of hold that was above it before, and no load of its output rises
above 310 ps of slew. Cells that drive a clock, and the clock gates, are never taken.
After the rounds, two last resorts run on the clock leaves: for an endpoint that still
misses hold, the buffer that drives the capture register one Vt faster, or the one that
drives the launch register one Vt slower; and for a port register more than 48 ps from
its clock's mean arrival, its leaf buffer one Vt faster (late) or slower (early). Only
a buffer whose every load is a register clock pin is taken, every one of those
registers is held to the same rule, and no clock pin's slew may rise above 50 ps. The
mean and each register's arrival are taken as the SDC's port budgets take them, midway
between the early and late latency.

Result
------

V2 ran in a side folder on the release build's ``10_route.odb`` (route D11) and its
extraction, in one session of 4 threads (383 s, 3.3 GB):

.. code-block:: text

   eco_vt: pass 1, 1 setup, 60 hold and 2 slew swaps
   eco_vt: pass 2, 0 setup, 1 hold and 0 slew swaps
   eco_vt: pass 3, 0 setup, 0 hold and 0 slew swaps
   eco_vt: 2 clock buffer swaps for hold
   eco_vt: 1 clock buffer swaps for port skew
   eco_vt: after them, 0 setup, 2 hold and 0 slew swaps
   eco_vt: after 69 swaps
   eco_vt:   SS setup 9.3 ps (0 endpoints under 0), hold 11.3 ps (0)
   eco_vt:   TT setup 114.0 ps (0 endpoints under 0), hold 9.7 ps (0)
   eco_vt:   FF setup 161.1 ps (0 endpoints under 0), hold 2.7 ps (0)
   eco_vt:   slew over 320 ps on 0 pins
   eco_vt:   port skew of core_clk at SS 42.5 ps (u_integrator.u_line_store.shifted[1830]$_DFF_P_/CLK)
   eco_vt:   port skew of core_clk at TT 31.5 ps (u_integrator.u_line_store.shifted[1830]$_DFF_P_/CLK)
   eco_vt:   port skew of core_clk at FF 27.1 ps (u_integrator.u_line_store.shifted[1830]$_DFF_P_/CLK)

===================================================  =====  ========================
Swap                                                 Cells  Aim
===================================================  =====  ========================
SDFHx1 LVT to RVT                                    46     hold
SDFHx3 LVT to RVT                                    15     hold
SDFHx1 SLVT to RVT                                   1      hold
SDFHx1 LVT to SLVT                                   1      hold (capture register)
SDFHx1 LVT to SLVT                                   1      slew (its QN net)
BUFx3 LVT to SLVT (place4552)                        1      setup
BUFx24 RVT to SLVT (wire6646, scan enable)           1      slew
BUFx12f LVT to SLVT (chain_clk_144)                  1      hold (capture clock)
BUFx8 LVT to RVT (split_clk_25)                      1      hold (launch clock)
BUFx12f LVT to SLVT (chain_clk_71)                   1      port skew
===================================================  =====  ========================

The hold misses were the line store's shifts between registers with one OAI22 between
them, whose OAI22 was already RVT (run Q6): a launch register in RVT adds about 8 ps
of clock-to-output at FF (``compute[387]``: 40.7 ps in LVT, 49.0 ps in RVT), which
mended 31 of the 32; the last one, ``compute[387]`` to ``shifted[547]`` at -1.8 ps
after its register's swap, needed the two clock leaves. The one setup miss (the enable
of the clock gate of line 1, point 11) took one buffer in SLVT: -1.8 to +14.2 ps at its
endpoint.

The stage writes ``11_vt.odb`` and ``reports/eco_vt_swaps.txt`` (each swap with its
aim before and after). It became the flow's last stage before the finish
(``ECO_VT=1``, commit 65f4ab0). Whether the sign-off reads the same figures on the
finished block is for the whole run on it, run Q8.

The round guard
---------------

Commit 5db2681 (with a comment corrected in 11f6be1) keeps each round of the stage,
and the round of clock buffer swaps, only if the corners' worst setup and hold slacks,
each capped at its margin, do not sum lower than before it, and otherwise undoes the
round swap by swap. The per-swap rule sees only the swapped cell (and, for a clock
buffer, its registers), while a swap also moves the input capacitance on the nets that
drive the cell and, for a register, the clock arrival of every register on its clock
net. On route D11 every round raised the sum, and the stage made the same 69 swaps,
line by line, as V2 and Q8 (a side session, and the stage in run Q9). Run A3 gives
what the guard did on a global-route estimate, where the stage cannot be judged.

Two variants were tried on D11 in side sessions and not kept: watching the drivers of
the swapped cell's inputs and the registers on its clock net with the same rule as the
cell itself, which ended at -3.7 ps of hold at FF on 3 endpoints (103 swaps); and that
with each cell swapped at most once, the slowest variant first, which ended at -3.7 ps
on 3 endpoints as well (94 swaps). Both left more hold to the clock buffers (13 and 15
clock buffer swaps against V2's 2), and why they ended worse was not read.
