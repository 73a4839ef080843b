P11, C14 and R14: the register fanout counted through inverters
==================================================================

The requirements allow no core_clk register but the reset synchronizer more than 32
sinks after placement. Up to commit ae45d7a the fanout check, the cloning stage and the
clone list counted a register's sinks through buffers only (``netlist.sinks`` passed a
cell when ``isBuffer`` held), so an inverter counted as one sink and every load behind
it was left out. The kit's flop has only an inverted output, QN, and synthesis often
hangs a register's loads on an inverter after it. From commit a2f08b7 the count passes
through buffers and inverters (``netlist.loads``, on which ``netlist.sinks`` is built),
and the cloning stage gives each copy its inverted loads through one new inverter of the
tree's own inverter cell, so that every load keeps its polarity.

The old count on the release build's placement
----------------------------------------------

The stages through placement are the same at commits 11f6be1 (the release build) and
ae45d7a (no difference in the RTL, the constraints, the Makefile or the flow scripts up
to ``detail_place.tcl``). The placement of ae45d7a, built for this record in a build
folder of its own from the same global placement as P11, cloned 295 registers into 379
copies, as in the release build. The fanout check of a2f08b7 on that placement:

.. code-block:: text

     u_integrator.phase_record\[0\]$_SDFFE_PP0P_: 93 sinks
     u_moment_path.u_moment_queue.tail_valid$_SDFFE_PN0P_: 91 sinks
     u_integrator.g_unit\[0\].u_butterfly.issue_line$_SDFFE_PP0P_: 88 sinks
     u_integrator.fill_pair\[5\]$_SDFFE_PN0P__clone1: 86 sinks
     u_integrator.fill_pair\[4\]$_SDFFE_PN0P__clone1: 85 sinks
     u_moment_path.add_first\[1\]$_DFF_P_: 81 sinks
     ...
   FAIL register_fanout_max 93 (u_integrator.phase_record\[0\]$_SDFFE_PP0P_), 104 core_clk registers over 32, reset synchronizer stages exempt: 4

The check of ae45d7a had printed ``PASS register_fanout_max 32`` on the same placement
(run Q9 of the release build: 32). So the release build does not meet the fanout rule,
and the item stands in ``signoff/pending`` as ``register_fanout``.

The self test with loads behind an inverter
-------------------------------------------

The new bad input (``make selftest-inverter``, ``scripts/selftest/break_odb.py
inverter``) takes the register with the most copies, merges its copies back and hangs
all its functional loads on one new INVx2, so that its own net drives only the inverter
and its scan successor. Run with the check of ae45d7a on ae45d7a's placement (the new
break script and self-test rule copied into that build):

.. code-block:: text

   merged 4 clones into u_integrator.fill_pair\[3\]$_SDFFE_PN0P_: 147 pins behind one inverter, 2 pins on its own net
   PASS register_fanout_max 32 (u_moment_path.stage_index\[11\]\[4\]$_DFF_P_), 0 core_clk registers over 32, reset synchronizer stages exempt: 4
   FAIL selftest inverter: the check passed on its bad input

and with the check of a2f08b7 on P11's placement:

.. code-block:: text

   merged 4 clones into u_moment_path.u_moment_queue.tail_valid$_SDFFE_PN0P_: 77 pins behind one inverter, 2 pins on its own net
   PASS selftest inverter: FAIL register_fanout_max 140 (u_moment_path.u_moment_queue.tail_valid$_SDFFE_PN0P_), 1 core_clk registers over 32, reset synchronizer stages exempt: 4

P11: the placement of commit a2f08b7
------------------------------------

``make place`` and ``make checks`` on a2f08b7 from an empty build folder (8 threads;
synthesis 9,420.94 um2, as in P6). The cloning stage on the global placement (setup
+45.0 ps):

=====================================  ===============  ===============
Cloning stage                          ae45d7a          a2f08b7
=====================================  ===============  ===============
registers over 31 sinks (targets)      295              361
copies                                 379              483
new inverters                          0                321
targets with inverted loads            n/a              163
setup after detailed placement         -10.7 ps         +1.8 ps
standard-cell area, placed             19,361 um2       19,398 um2
=====================================  ===============  ===============

``u_moment_path.add_first[1]``, which the old check counted at 10 sinks, has 80 at the
cloning stage, 72 of them inverted, and is split in three; ``phase_record[0]`` has 114,
70 of them inverted, in four. ``make checks`` on P11:

.. code-block:: text

   PASS slvt_share_pct 12.5 (8172 of 65143 cells, limit 35)
   PASS utilization_start_pct 56.2, utilization_placed_pct 59.9, cell_density_placed_pct 45.0 (core 32361 um2, cells 10620 um2, macros 8778 um2)
   PASS clones 483 register copies, 0 differ from their originals
   PASS register_fanout_max 32 (u_integrator.u_filter.round_shift_real\[3\]$_DFF_P__clone1), 0 core_clk registers over 32, reset synchronizer stages exempt: 4
   PASS floorplan_scan_targets 0 misses

``make check-selftest`` ran every case, the new one included, and each failed its check
as it should. ``make early`` (the sign-off command's early run on ``7_dplace.odb``) gave
SIGNOFF PARTIAL with its 5 checks passed. The sign-off command's equiv check alone on
P11's placed netlist (``signoff run --only equiv -D layout=build/varde_dpc/7_dplace``):
``PASS equiv 6 of 6 items passed``, so the new inverters keep every load's polarity.

The sign-off command's rtl check, whose item stands in ``signoff/pending`` as a 'tool:'
row, was tried again alone on the placed databases (``--only rtl``, version 1.6d):

=======================================  ==================  ==================
rtl check on 7_dplace.odb                ae45d7a             a2f08b7 (P11)
=======================================  ==================  ==================
registers that fail                      117 of 12,627       6,529 of 12,254
differ                                   21                  95
unmatched                                96                  6,434
undecided (passed on random runs)        929                 219
final registers without a partner        176                 1,406
=======================================  ==================  ==================

On a2f08b7's placement 366 of those without a partner are copies and 1,033 are
registers that the RTL holds under the same name, such as the butterfly's
``read_lower`` and ``read_upper`` (64 each) and the multipliers' ``product`` and
``partial`` registers, which the RTL side lists as its own without a partner. With the
321 new inverters and their nets renamed (``clone_inverter_N``) the check gave the same
6,529, so the names of the new cells are not what it trips on. The equiv check proves
the same placed netlist equal to the synthesized one (above).

C14: the tree stage on P11
--------------------------

``make cts`` (flow of a2f08b7, the split of d98ad87 at 40 um or 32 registers; 327 s at
8 threads): setup -0.7 ps, hold +1.9 ps, 2,883 hold buffers, 20,340 um2. The project's
clock check on ``8_cts.odb``:

.. code-block:: text

   SS core_clk  registers 12618  insertion min  357.4  mean  384.6  max  413.5  skew   56.0
   SS ring_clk  registers   291  insertion min  155.5  mean  164.2  max  174.0  skew   18.5
   FF core_clk  registers 12618  insertion min  210.4  mean  229.4  max  247.6  skew   37.2
   FF ring_clk  registers   291  insertion min   86.5  mean   91.6  max   97.1  skew   10.6
   FAIL core_clk skew 56.0 ps at SS over 22 ps
   FAIL core_clk mean insertion 384.6 ps at SS over 300 ps
   FAIL core_clk skew 37.2 ps at FF over 22 ps

The SRAM clock advance at FF is 57.0 to 82.4 ps. Against K11 (the same flow's tree on
the release build's placement: 52.4 / 381.8 ps at SS, 30.3 ps at FF) the skew is
3.6 ps higher at SS and 6.9 ps at FF.

R14: scan order and global route on C14
---------------------------------------

``make groute`` on a2f08b7 after C14 (8 threads). The scan order moved 11,787 links and
removed 2,430 hold buffers (124 s); after it the scan inputs' hold is +12.6 ps at SS and
+1.1 ps at FF. The global route (848 s) padded 2,751 read multiplexer cells and 20 to 88
cells of the strap windows in each round, and ended with no overflow (M2 40.6%, M3
32.3%, M4 24.1%) on 635,384 um of first route:

.. code-block:: text

   corner repaired SS max: worst -17.8 ps, 2 endpoints
   corner repaired SS min: worst 9.2 ps, 0 endpoints
   corner repaired FF max: worst 169.3 ps, 0 endpoints
   corner repaired FF min: worst -20.0 ps, 19 endpoints

The setup misses are ``row_product_low[29]`` of the pattern accumulator (-17.8 ps, the
endpoint of R12's and R13's single miss) and ``engine_data[97]`` (-7.6 ps). 16 of the 19
hold misses at FF are the operand registers of moment lane 15 (``operand_pixel`` and
``operand_weight``, -0.6 to -20.0 ps); the others are ``input_pattern_end`` (-1.4 ps)
and ``compute[1827]`` of the line store (-1.2 ps). The worst path, read with
``report_checks -path_delay min`` at FF on ``9_grt.odb`` with the global-route
estimate, goes from ``g_lane[15].u_lane.pixel[9]`` through one inverter (41.7 ps from
clock pin to D) to ``operand_pixel[9]``; its launch clock passes a copy of the mask
fetch's pixel gate (``u_pixel_gate.u_icg_split_6``, 13.4 ps) and reaches the flop at
203.9 ps, its capture clock passes lane 15's operand gate (``u_operand_gate.u_icg``,
77.0 ps from the branch buffer's output to the gated clock) and reaches it at 263.5
ps. The last hold repair of the stage inserted 188 buffers and the setup and slew
rounds after it ended there. R13, the same flow on the release
build's placement, ended at -10.5 ps of setup and -2.2 ps of hold at FF, one endpoint
each.

Signal pin density on 2.16 um bins outside the macros (``runs/D12_bins.py``): the
densest bin is 25.1 pins per um2 at x 123.12, y 75.60 um, as in R13, 20 bins are over
20 (R13: 17), and the bin at x 133.92, y 58.32 um, on the strap pair at x 132 um where
route D13 left its fullest marker bins, reads 24.4.
