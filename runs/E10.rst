E10: the ECO stage for slew and clock pin slew on route D14
===========================================================

The slew and clock pin slew misses of Q10 cannot be met by swaps (run V3), so E10 ran
the ECO stage (``ECO=1``) of commit c540ba2 on D14's ``10_route.odb`` and its
extraction, in a copy of Q10's build folder of its own, with the router at the flow's
pinned 14 threads. Its repair was only slew buffering and the parting of clock leaves:
the stage's setup and hold repair by buffers is off (``ECO_REPAIR_TIMING=0``), because
the threshold-voltage ECO was to follow it on the new route.

The repair (``flow/eco.tcl``, 168 s)
------------------------------------

* ``repair_design`` at a 10% slew margin found 13 slew violations and inserted 14
  buffers on 13 nets, among them the scan enable net of the transfer gate's copies and
  the register copy's net of Q10's slew misses.
* Three clock leaves had a register clock pin over 55 ps at their worst corner and
  were parted in two groups by place; the group with the worst pin got a BUFx6f of its
  own at its centre, driven from the leaf net:

  =========================================================================  =========  ===============
  Leaf net                                                                   Worst pin  Registers moved
  =========================================================================  =========  ===============
  ``clknet_1_1__leaf_u_integrator.u_line_store.g_line[0].g_point[22].gclk``  68.9 ps    4 of 8
  ``clknet_1_1__leaf_u_moment_path.u_mask_fetch.pixel_clk``                  93.8 ps    2 of 15
  ``clknet_leaf_74_core_clk_regs``                                           61.3 ps    1 of 12
  =========================================================================  =========  ===============

* Legalization moved only the new cells (every other cell locked), and 28 nets were
  touched: 11 lost their wires and 17 were new. A plain global route laid their guides.

The route (``flow/eco_route.tcl``)
----------------------------------

=====================================  ==========================  ===========
Attempt, iteration                     Markers after it            Time
=====================================  ==========================  ===========
1, pin access                          7,137 pins                  2 min 21 s
1, iteration 0                         2,747                       22 min 34 s
1, iteration 1                         1,993                       20 min 43 s
1, iteration 2                         stopped with DRT-1231       about 4 min
2, iteration 0 (net6614 stripped)      2,697                       20 min 21 s
2, iteration 1                         stopped at 40% (2,453)      about 9 min
=====================================  ==========================  ===========

In iteration 2 of the first attempt the router stopped with DRT-1231 on
``u_moment_path.g_lane[4].u_lane.partial_low[12]$_DFF_P_/SE``, a scan enable pin on a
net (``net6614``) that the repair had not touched. The stage's loop stripped that net
and started a second attempt, which began again with iteration 0. It was stopped in
its iteration 1, after 1 h 27 min of routing in all, so that the whole sign-off run of
the threshold-voltage ECO alone (Q11) could use the machine.

The markers after iteration 1 of the first attempt (``reports/eco_drc.rpt-1.rpt``),
read by their sources: 1,820 of the 1,993 name a clock net (1,256 of them against VDD
or VSS), 173 only signal nets; 1,817 are metal spacing markers, 1,530 on M2 and 324 on
M1; the fullest 2.16 um bin held 24 (``runs/D13_marker_bins.py``). The clock nets are
mostly ones that the repair did not touch, such as the leaf nets of lane 5's operand
gate, so the router lays again nets that had no marker after route D14, as E7 found on
route D9: its iterations cover the whole die and take as long as the route stage's.

The router's own checker on the routes
--------------------------------------

After the stop, the router's checker (``drt::check_drc``, 146 s at 14 threads, outside
the flow, ``runs/E10_check.tcl``) read D14's ``10_route.odb``, whose route had ended with no marker, and
``11_eco_placed.odb`` before the ECO route. Both gave the same markers: 895 and 894,
579 of them end-of-line keep-out and 142 metal spacing, 412 on M2 and 361 on M3, 91 of
them on a clock net and none against VDD or VSS. The sign-off deck finds no marker on
the same wires (runs Q10 and Q11). So every ECO route on this block begins with about
900 markers that the router did not see at the end of its own route and sets out to
repair, and the 1,256 markers of clock nets against the supply nets after iteration 1
came from its own new wires, not from the database that it read.

What it leaves
--------------

No ``11_eco.odb`` was written, so the ECO's timing on new wires, the threshold-voltage
ECO after it and its sign-off were not run. The stage stays off (``ECO=0``), and the
slew and clock pin slew misses stand in ``signoff/pending``.
