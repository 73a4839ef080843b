T1: setup and hold of route D9 against its global-route estimate
==================================================================

Before the ECO stage's repair, route D9 missed setup by 15.8 ps (15 endpoints) and hold
by 9.9 ps (9 endpoints), where R8's global route, its source, had reported -2.5 ps and
-4.0 ps. T1 reads the worst paths on both sets of wires in the build folder
of its own, which holds copies of R8's ``8_scan_order.odb`` and ``9_grt.odb`` and of D9's
``10_route.odb`` and ``10_route.spef``.

The routed side was loaded as ``flow/eco.tcl`` loads it (SS, TT and FF, the functional
SDC, the placement estimate and then the SPEF for each corner). The estimated side was
R8's ``9_grt.odb``, routed again by ``global_route`` after ``pin_access`` in a session of
its own with the same layers and adjustments as ``flow/global_route.tcl`` and then
``estimate_parasitics -global_routing``, also at all three corners. At every corner the
worst 25 endpoints of each path group were reported for setup and hold with
``report_checks -fields {slew cap input_pin fanout} -digits 1 -format
full_clock_expanded``, every endpoint within 40 ps with ``-format end``, and the clock
arrival of every register. The routed worst paths were then reported on the estimate
between the same start and end points. These reports stay in the build folder.

The tool's lines, routed and estimated:

.. code-block:: text

   routed SS: setup -15.8 hold 10.0
   routed TT: setup 85.9 hold 6.0
   routed FF: setup 135.3 hold -9.9
   estimated SS: setup -15.8 hold -3.6
   estimated TT: setup 109.0 hold 5.0
   estimated FF: setup 160.4 hold -11.4

The new estimate of R8's database is not R8's own. Its worst setup path
(``twiddle_sum[9]`` to ``partial_middle[0][69]`` in the butterfly) has the same capture
clock as in R8's report (358.2 against 358.1 ps) and the same cell delays, but a launch
clock 14.8 ps later. R8's report gives only the clock network's total, so the stage that
differs was not found, and the session differs from R8's in its new global route and in
the TT corner. The comparison below is against the new estimate, and its differences
contain such clock moves of up to 15 ps, as R7's reroutes moved hold by 13 to 17 ps.

Worst paths side by side
------------------------

Each pair is the estimate and then the extraction, in ps. Data is the data arrival,
launch and capture are the clock arrivals at the two registers (for a port path the
launch is the SDC's reference register), and the last column gives the stage that
changed most outside the clock path common to both sides.

============================================  ======  ===========  ============  ============  ============  =============================================================================
Path                                          Check   Slack        Data          Launch        Capture       Largest stage difference
============================================  ======  ===========  ============  ============  ============  =============================================================================
``mom_ready`` to ``tail_data[43]``            SS max  +6.9, -15.8  858.6, 861.0  417.5, 396.9  332.5, 297.3  +19.1 on the AO21 cell ``_111355_``, its input slew 218 to 259 on ``net4859``
``mom_ready`` to ``tail_data[37]``            SS max  +5.2, -15.6  855.5, 861.9  417.5, 396.9  333.1, 298.3  +17.1, wire of ``net4859`` to ``_111368_/A2``
``compute[1203]`` to ``point_upper[19]``      FF min  -7.5, -9.9   97.2, 98.9    203.6, 185.8  311.2, 296.4  +15.9, capture clock wire to ``split_clk_121``
``compute[1211]`` to ``point_lower[27]``      FF min  -0.1, -8.7   96.1, 96.9    207.6, 186.7  306.7, 293.7  +17.4, capture clock wire to ``split_clk_123``
``compute[1688]`` to ``shifted[472]``         FF min  -0.1, -6.1   53.6, 53.9    220.5, 204.9  277.8, 267.7  +7.4, capture clock wire to ``chain_clk_78``
``compute[1885]`` to ``shifted[861]``         FF min  +0.7, -4.4   64.7, 64.0    209.4, 191.2  278.1, 263.4  +3.0, capture clock wire to ``chain_clk_49``
``store_swap[24]`` to ``shifted[600]``        FF min  +8.3, -2.7   84.9, 84.8    204.9, 184.8  278.6, 268.4  +7.4, capture clock wire to ``chain_clk_78``
``shifted[1670]`` to ``shifted[1855]/SI``     FF min  +12.7, -0.2  37.1, 36.3    232.4, 206.9  276.3, 261.5  -8.4, launch clock wire to ``chain_clk_67``
``compute[1688]`` to ``shifted[472]``         TT min  +11.3, +6.0  73.2, 74.1    272.1, 252.5  343.5, 328.9  +7.3, capture clock wire to ``chain_clk_78``
``g_bank[0]`` macro to ``bank_capture[223]``  SS min  -3.5, +10.0  196.3, 196.3  243.4, 214.4  453.4, 409.1  -9.6, capture clock wire to ``clkbuf_leaf_50_core_clk``
============================================  ======  ===========  ============  ============  ============  =============================================================================

All 15 setup misses at SS end in the moment queue's ``tail_data`` registers and start at
the ``mom_ready`` port. All 9 hold misses at FF end in the line store (``shifted``,
``bottom``) or the butterfly's ``point_upper`` and ``point_lower``. TT had no miss, and
at SS every endpoint within 15 ps of hold on the estimate gained 6.3 ps or more.

Diagnosis
---------

The estimate overrates the wires as a whole. Summed from the two SPEF files (the
estimate's written by ``estimate_parasitics -spef_file``), the extracted capacitance of
the 68,732 signal nets is 0.88 of the estimate's and their resistance 0.83, and on the
2,818 clock nets 0.87 and 0.82, so neither the layers' resistance nor the vias' of
``flow/via_rc.tcl`` make routed wires slower. Single nets spread widely (the extracted
capacitance of a signal net is 0.26 to 1.04 of the estimate between the 10th and 90th
percentiles, of a clock net 0.33 to 1.07), and one scale of ``set_wire_rc`` or
``set_layer_rc`` would not move them together.

The clock tree is where the spread acts. Over the 12,514 core_clk registers the mean
clock arrival falls from 387.1 to 347.8 ps at SS and from 236.2 to 211.3 ps at FF, but
not evenly:

======================================  =========  ===========  ===================
Register clock driver                   Registers  Mean change  1st to 99th pct.
======================================  =========  ===========  ===================
tree buffers (``clkbuf_*``)             10,219     -26.0 ps     -36.4 to -9.1 ps
chain leaves (``chain_clk_*``)          2,212      -18.7 ps     -36.0 to -11.0 ps
split leaves (``split_clk_*``)          374        -21.9 ps     -45.0 to -8.6 ps
======================================  =========  ===========  ===================

(at FF). The chain and split leaves are the buffers that ``flow/clock_split.tcl`` adds
after the tree at the centre of their sinks, each fed from the net that feeds the leaf
it splits, so the registers behind them lose 7 ps less clock arrival on routing than the
rest. On the failing paths their input wires are slower on the routed net than on the
estimate (7.4 ps more at FF to ``chain_clk_78``, 16 to 17 ps more to ``split_clk_121``
and ``split_clk_123``), while the tree's own wires are faster. A hold path from a tree
leaf into a chain leaf, as in most of the line store's shift registers, loses that
difference. On the 2,285 endpoints within 15 ps
of hold at FF on the estimate, routing took 0.3 ps at the median, 7.3 ps at the 1st
percentile, 11.0 ps at the 0.1st and 13.0 ps at worst, and 957 of them lie in the line
store. Global route repairs hold to 5 ps above zero, so the line store's near-critical
registers fell below zero.

The setup misses have another cause. The SDC's port budgets take a reference register
near the mean clock arrival when the SDC is read, and ``flow/eco.tcl`` read it before
any parasitics. It took ``compute[1796]``, which sat at the mean on the estimate but 20 ps
above it on the extracted wires (367.9 against 347.8 ps, midway between early and late).
The input delay of ``mom_ready`` therefore fell 20.6 ps on routing, while the
``tail_data`` registers, which sit on an early leaf, fell 35 ps, and the paths lost 15 ps.
On ``tail_data[43]`` the rest is 2.4 ps of data path and a setup time 5.7 ps longer. The
data path holds ``net4859``, the buffered ``mom_ready`` term with 99 sinks, whose far
sinks take 17 to 19 ps more wire and cell delay than on the estimate (259 against 218 ps
of slew, within the 320 ps limit), and the other stages give part of it back. The
sign-off reads the SDC after its own extraction. With the SDC read after the SPEF, the
same routed database gives:

.. code-block:: text

   routedlate SS: setup 5.5 hold 10.0
   routedlate TT: setup 101.9 hold 6.0
   routedlate FF: setup 147.7 hold -9.9

and a session with only SS and FF (as global route loads them) and the SDC read first,
as before, gives:

.. code-block:: text

   routed2 SS: setup 1.9 hold 10.0
   routed2 FF: setup 151.6 hold -9.9

The reference register is the one nearest the mean over every loaded corner, so TT can
change which one it is (the two-corner session's register was not read). The port
paths' setup thus rests on the session more than on the wires. With the SDC after the
SPEF, D9 meets setup at every corner (worst a line-store clock gate enable,
``g_line[0].g_point[22].u_gate.u_icg/ENA``, then ``tail_data[43]`` at +6.3 ps), and only
hold at FF misses. Outside the ``tail_data`` registers no setup endpoint within 40 ps lost
more than 8.8 ps to routing (the moment record's ``mom_data`` registers and another
line-store clock gate).

None of it comes from a missing timing-driven route of data nets. The data paths of the
nine hold misses differ by less than 2 ps, and those of the 20 worst setup paths by -3 to
+8 ps.

Fixes
-----

``flow/eco.tcl`` and the timing session of ``flow/eco_route.tcl`` now read the SDC after
the SPEF, so that the ECO stage repairs against the port budgets that the sign-off
measures. On D9 that leaves no setup path to repair. The ECO repair was not run again
with it.

The hold misses can be repaired by the ECO stage, which on D9 raised hold to +5.0 ps
(run D9), but it puts its hold cells into the line store, whose one square already holds
88 of D9's 97 markers. Their cause is before routing, in the chain and split leaves and
in a global-route hold margin (5 ps) below the 11 ps that routing took. A margin of 11 ps
was tried at global route (below) and fails, so the flow keeps 5 ps. The leaves
themselves, fed over long wires from their parent nets, would need a change of the tree
stage, which T1 does not make.

Global route with an 11 ps hold margin
--------------------------------------

``flow/global_route.tcl`` was run from the copy of ``8_scan_order.odb`` with
``ROUTE_HOLD_MARGIN_PS`` at 11 instead of 5 and everything else as in R8, at two threads
under ``nice`` on a shared machine (5,499 s, 3.4 GB). Its first route and the rounds up
to the hold repair gave exactly R8's figures (-248.9 ps, 751 endpoints at SS, and so on).
The hold repair found 1,305 endpoints and inserted 1,294 hold cells, where R8's found 268
and inserted 264. The stage's lines after each round:

.. code-block:: text

   worst slack max -25.2          (hold cells, rerouted)
   worst slack min -2.1
   worst slack max -4.0           (last setup round, rerouted)
   worst slack min -0.1
   [INFO RSZ-0038] Inserted 85 buffers in 50 nets.
   worst slack max -65.9          (last slew round, rerouted)
   worst slack min -41.4
   corner repaired SS max: worst -65.9 ps, 268 endpoints
   corner repaired SS min: worst -34.1 ps, 2 endpoints
   corner repaired FF max: worst 131.6 ps, 0 endpoints
   corner repaired FF min: worst -41.4 ps, 61 endpoints
   Error: global_route.tcl, 118 setup slack -65.9 ps after global route is below -50 ps

================================  ==============  ==================
Global route, after repair        R8 (5 ps)       T1 (11 ps)
================================  ==============  ==================
hold cells of the hold repair     264             1,294
after the last setup round        -2.0 / -2.6 ps  -4.0 / -0.1 ps
setup at SS                       -2.5 ps (5)     -65.9 ps (268)
setup TNS at SS                   -4.8 ps         -6,883.3 ps
hold at SS                        +7.1 ps         -34.1 ps (2)
hold at FF                        -4.0 ps (2)     -41.4 ps (61)
area                              20,229 um2      20,341 um2
================================  ==============  ==================

Before the last slew round the wider margin had done its work (hold -0.1 ps against
R8's -2.6 ps at the same point), but the reroute after that round's 85 buffers moved the
estimate by 62 ps of setup and 41 ps of hold. The 268 setup misses end in the line
store's ``compute`` registers, and the worst runs from the butterfly's
``product_imag[16]`` through ``_089618_`` (AO21x2), whose stage takes 150.4 ps. The
gate kept the stage from writing ``9_grt.odb``. The 1,294 hold cells went where the
near-critical hold endpoints are, mostly the line store, and the line store's reroute
then moved that far. Why that one net grew so much was not read. The margin is not taken
into the flow.

What was not run
----------------

No detailed route or ECO route was run. The ECO repair was not run with the SDC after
the SPEF. The estimated side is one new global route of R8's database, not R8's own
estimate. Its register-to-register paths differ from R8's by the reroute or by the TT
corner, which the two-corner session above shows to move only the port budgets' reference
on D9, but the two-corner estimate was not rebuilt. The clock branches' routed layers were not read, so why the
router lays the chain and split leaves' input wires slower than the estimate is open.
Neither a change of ``flow/clock_split.tcl``, a hold margin between 5 and 11 ps, a margin
for the FF corner alone, nor the SDC after the parasitics in the other stages that read
it first (the tree stage, global route) was tried. The global route with the 11 ps
margin stopped at the setup floor and wrote only ``9_grt_ungated.odb``.
