Runs
====

Each row is one run of the flow or of the sign-off command that decided something.
Slack is at SS with 5% OCV and 30 ps uncertainty (setup) and 8 ps (hold), with
placement parasitics and ideal clocks unless noted. Area is the standard-cell area
after the stage. Records of the runs follow the table.

=====  ===================================  =============  ========  ===========  ===========  ========  =====  ==========
Run    Design state                         Stage reached  WNS (ps)  TNS (ps)     Hold SS/FF   Overflow  DRC    Area (um2)
=====  ===================================  =============  ========  ===========  ===========  ========  =====  ==========
S1     two butterfly units, first RTL       synthesis      n/a       n/a          n/a          n/a       n/a    12,229
P2     two units, first RTL                 detailed       -1,253    -81,776      not run      not run   n/a    not kept
                                            placement
P3     one unit, first RTL                  detailed       -32.5     -76.4        +11.3/-12.4  not run   n/a    not kept
                                            placement
P4     one unit, re-pipelined RTL           detailed       -13.7     -69.5        +11.2/-12.4  not run   n/a    9,796
                                            placement                                                           (synth)
B2     re-pipelined RTL                     bench,         n/a       n/a          n/a          n/a       n/a    n/a
                                            coverage,
                                            mutants
B3     re-pipelined RTL, edges run added    bench,         n/a       n/a          n/a          n/a       n/a    n/a
                                            mutants
F0     survivors 95 and 109 of B3           proofs         n/a       n/a          n/a          n/a       n/a    n/a
B4     lane operand registers, edges run    bench,         n/a       n/a          n/a          n/a       n/a    n/a
       timed from the last record           mutants
G2     P4's netlists                        gate-level     n/a       n/a          n/a          n/a       n/a    n/a
                                            bench
P5     lane operand registers (CI run)      detailed       -195.6    -25,721      +11.3/-12.5  not run   n/a    9,957
                                            placement                                                           (synth)
P6     P5 with the 650 ps ABC target        detailed       -1.4      -1.4         +11.5/-12.3  not run   n/a    9,421
                                            placement                                                           (synth)
C2     P4, stock tree on BUFx12f            clock tree     -81.3     -1,175       -0.2 (both)  n/a       n/a    21,257
C7     P4, gate groups balanced, SRAM       clock tree     -35.6     -287.9       -2.0 (both)  n/a       n/a    20,938
       clocks on the register tree
R1     C7                                   global route   -110.4    -3,233       -28.6        0         n/a    21,076
                                                                                  (both)
G3     P6's netlists                        gate-level     n/a       n/a          n/a          n/a       n/a    n/a
                                            bench
C8     P6, C7's tree method                 clock tree     -0.5      -0.5         +0.4 (both)  n/a       n/a    20,245
C9     C8 with HB hold cells                clock tree     -1.4      -3.3         -1.0 (both)  n/a       n/a    20,218
R2     C8, one repair round                 global route   -161.1    -6,231       -110.5       0         n/a    20,729
                                                                                  (both)
L1     C9's netlist                         logic checks   n/a       n/a          n/a          n/a       n/a    n/a
R3     C9, repair in rounds                 global route   0.0       0.0          -2.6 (both)  0         n/a    20,594
D1     R3                                   detailed       n/a       n/a          n/a          n/a       588    n/a
                                            route,
                                            stopped
                                            (markers
                                            after
                                            iter. 5)
Q1     R3's database and its placement      whole          not       not          not          n/a       see    20,594
       GDS                                  sign-off run   timed     timed        timed                  below
P7     P6, pins 96 nm long, M5 straps       detailed       -0.5      -0.5         n/a          n/a       n/a    19,351
       10.8 um apart                        placement
C10    P7, C9's tree method                 clock tree     -14.0     -16.2        -0.4 (both)  n/a       n/a    20,210
R4     C10, full reroute after each round   global route   -0.2      -0.2         -5.4 (both)  0         n/a    20,283
D2     R4                                   detailed       n/a       n/a          n/a          n/a       419    n/a
                                            route, failed
                                            (markers
                                            after
                                            iter. 5)
P8     P6, tile channels of 12 um           detailed       -7.4      -7.4         n/a          n/a       n/a    19,363
                                            placement
C11    P8, tree buffers padded              clock tree     -2.1      -2.5         +0.2 (both)  n/a       n/a    20,212
R5     C11                                  global route   -11.0     -28.7        -2.5 (both)  0         n/a    20,333
D3     R4, capped at iteration 5            detailed       n/a       n/a          n/a          n/a       5,142  n/a
                                            route, killed
                                            (markers
                                            after
                                            iter. 1)
D4     R5                                   detailed       n/a       n/a          n/a          n/a       n/a    n/a
                                            route, failed
P9     P6, tile channels of 13.32 um        detailed       +2.6      0.0          n/a          n/a       n/a    19,364
                                            placement
C12    P9, tree buffers padded              clock tree     -10.7     -16.7        -1.8 (both)  n/a       n/a    20,290
R6     C12                                  global route   -15.7     -49.4        -6.5 (both)  0         n/a    20,380
D5     R6                                   detailed       n/a       n/a          n/a          n/a       83     n/a
                                            route, failed
                                            (markers
                                            after
                                            iter. 5)
D6     R6, database kept after DRT-0206     detailed       n/a       n/a          n/a          n/a       83     20,380
                                            route
Q2     D6                                   whole          -20.1     n/a          -8.7 (FF)    n/a       see    n/a
                                            sign-off run                                                 below
=====  ===================================  =============  ========  ===========  ===========  ========  =====  ==========

S1: first full synthesis
------------------------

The first synthesis of the complete RTL, with two butterfly units, gave 96,856 cells
and 12,229 um2 of standard cells, against the plan's 45,000 cells and 5,900 um2. The
integrator alone, synthesized flat, took 40,221 cells with two units and 34,366 with
one, mainly because the line store's selects map to AND-OR trees (ASAP7 has no
multiplexer cell) and the filter multiply was not in the plan's budget. One butterfly
unit comes nearest to the planned placed size, and its tile took 10,929 cycles in
the integrator's unit test, inside the 12,000-cycle goal, so ``BUTTERFLY_UNITS`` was
set to 1.

P2: first placement
-------------------

Global placement of the first RTL (two units) ended at -381 ps before repair:

.. code-block:: text

   -381.5    35 u_moment_path.u_centroid.u_divider_y
   -379.4    31 u_moment_path.centred_x
   -311.9   261 u_moment_path.g_lane
   -270.6    64 u_integrator.u_filter.u_multiply
   -258.7   150 u_integrator.g_unit

The columns are the worst slack, the number of failing endpoints and the register
group. Repair at detailed placement did not recover them (-1,253 ps at the end). The
causes were in the RTL: the centre correction and the divider steps each held a wide
multiply or a chain of subtracts in one stage, the adder trees summed eight operands
in a stage, one select flop drove all 128 weight bits of the lanes, the complex
multiplies took two stages, and the tile swap select drove about 4,100 loads.

Fix: the moment path was re-pipelined from 25 to 29 cycles (three tree stages, five
centre-correction steps, a divider set-up register stage, duplicated select flops),
the integrator's multiplies take three stages with the filter's rounding split, and
its swap and fill selects are duplicated per word group. Unplaced worst slack of the
integrator went from +64 to +215 ps, and of the moment path from -506 to -159 ps.

P3: placement with one unit
---------------------------

With one butterfly unit the worst path was a crossing: the ring request's address,
held stable in the ring_clk domain, was decoded on the way to the mask address
register and missed its 1 ns bound by 32.5 ps.

.. code-block:: text

   Startpoint: request_address[7]$_DFF_P_ (clocked by ring_clk)
   Endpoint: mask_index[9]$_SDFFE_PN0P_ (clocked by core_clk)
   794.7   data arrival time
   -32.5   slack (VIOLATED)

Fix: the register block copies the request into core_clk flops when the synchronized
toggle arrives and decodes it a cycle later, so the crossing ends on flops.

P4: placement of the re-pipelined RTL
-------------------------------------

72,067 synthesized cells, 73,964 placed standard cells, 4,437 taps and nine macros in
a core of 222.48 x 149.04 um (die 226.80 x 153.36 um). Starting utilization 56.0%,
60.3% after placement. Setup -13.7 ps (TNS -69.5 ps) at SS, all in the moment path
and the filter multiply; hold before the tree +11.2 ps at SS and -12.4 ps at FF. SLVT
10.1% of cells. Cloning split 383 registers into 495 copies, and no core_clk register
but the reset synchronizers drives more than 32 sinks. Seven core_clk chains of 1,753
flops and one ring_clk chain of 291. Stage times: synthesis 159 s, floorplan 9 s,
power grid 55 s, global placement 211 s, cloning 53 s, scan 26 s, detailed placement
128 s (8 threads). The early sign-off run on this database passes lock, placement,
constrained, exceptions and sdc.

Not run: clock tree, routing, IR drop, DRC and LVS.

Synthesis note: Yosys's ABC run uses the platform's speed script, which has no delay
target, so ABC relaxes every path to the longest one it maps. A delay target was seen
to improve the moment path by about 120 ps in a trial on that unit alone; it has not
been taken into the flow.

B2: bench, coverage and mutants
-------------------------------

On the re-pipelined RTL, all eleven bench runs pass (moment latency 29 on every
record, tile time 10,994 cycles measured from the tile's last moment record to its
last phase record). Coverage passes its 90% bars. Mutants pass both bars, with five
survivors that still need better tests:

.. code-block:: text

   survivor 16 (all): rtl/dpc_centroid.sv:58: sum[33] stuck at 0
   survivor 17 (all): rtl/dpc_phase_queue.sv:22: 'pop & ~tail_valid' stuck at 0
   survivor 95 (control): rtl/dpc_registers.sv:231: mask part count condition stuck at 0
   survivor 98 (control): rtl/dpc_line_store.sv:76: write select stuck at 1
   survivor 109 (control): rtl/dpc_pass_sequencer.sv:117: step_busy stuck at 1

B3: better tests for the survivors
----------------------------------

A twelfth bench run, ``edges``, was added for the survivors of B2. A pattern of 1,024
words with every pixel at 2560 under the all-255 mask gives S = 10,695,475,200, with
bit 33 set and bit 32 clear, which shows survivor 16. A tile that completes one cycle
after the previous tile's last phase record has left must be processed, and one that
completes in that very cycle must be dropped, which shows survivor 17. A core reset
108 cycles after a tile's last pixel word cuts a butterfly pass short, and the fresh
tile that follows is checked record by record, which shows survivor 98. Each was
seen to fail the run with its mutant switched on in a copy of the RTL.

The same draw now catches 30 of 30 mutants over all modules and 18 of 20 in control
logic. The two that remain were argued, not proved, to change no output:

* survivor 95 changes the mask address only when an accepted mask data write follows
  a fourth-part write in the next core cycle, and ring requests are at least eight
  ring_clk cycles apart with ring_clk no faster than core_clk;
* survivor 109 holds ``step_busy`` high, which matters only if a tile starts while the
  line store's transfer is not done, and reset and every tile's final swap leave it
  done.

The sign-off command still lists these two as survivors. Both were later proved
equivalent to the design by k-induction (``make formal-survivors``, run F0 below).

F0: proofs for survivors 95 and 109
-----------------------------------

Each proof runs the original RTL and a mutated copy from one start state with the
same free inputs, and asserts that every register and output of the two copies
agree. The mutated copies are made from the RTL at run time by ``sed``, and the rule
fails if the line it edits has changed. Survivor 95 was proved on the register block
alone, under the assumption that the request toggle never changes at two
consecutive core_clk edges. The interface's frame and answer rules give this,
because they keep requests at least 8 ring_clk cycles apart and ring_clk is no
faster than core_clk. The ring node and the crossing are not part of that proof,
and neither is the case of a ring or core reset that clears the toggle just after
a request was issued. Survivor 109 was proved on the tile writer and the pass
sequencer with every other input free, for one, two and three butterfly units, with
no assumption beyond a reset in the first cycle.

==========================  =======================================  ======
Proof                       Result                                   Time
==========================  =======================================  ======
survivor 95, depth 12       successful proof by k-induction          4.8 s
survivor 95, cover          a word, then a data write one cycle      1.3 s
                            later, reached at step 8
survivor 109, 1 to 3 units  successful proof by k-induction (each)   4 to 5 s
==========================  =======================================  ======

Each proof fails with a counterexample when the spacing assumption is dropped (step
7) or a tile may start at any time (step 5), which ``make
formal-survivors-selftest`` checks in CI. With requests one core cycle apart, the
design itself would lose the MASK_ADDR increment that a fourth-part write makes.
Only the request spacing keeps that case out of reach. The proofs cover the RTL, not
the scan-inserted netlist.

G1 and G2: gate-level bench
---------------------------

The sign-off command's gate-level check runs every bench run on the synthesized
netlist and on the netlist of P4's placed database, from three random starts and
from all ones. In G1 every run failed in its first cycle:

.. code-block:: text

   BENCH FAIL: 1.500 ns, core cycle 1: mom_valid or phase_valid high inside the core reset window

The bench modelled the reset synchronizers as starting in reset, so it judged the
valid outputs from the first edge, while the design's reset takes effect at the third
edge after the pin falls, as the specification states. The bench's model now starts
out of reset. In G2 all 24 items passed (753 s with four cores).

C2 to C7 and R1: clock tree and global route trials
---------------------------------------------------

These ran on a copy of P4's database, with the tree built from BUFx12f cells and the
clock wires estimated on M5. In C2 the stock tree put core_clk latencies between 176
and 493 ps at SS, 316 ps of skew, mostly because the tree builder balanced the gated
branches with delay buffers and left the clock-gate groups far apart. Setup fell to
-81.3 ps and hold repair took 11,806 buffers. Level balancing and the delay-buffer
derate changed nothing. C7 hangs the nine SRAM clock pins on the register tree after
the tree is built, clusters the macros' sinks within 25 um, and adds 188 buffers
ahead of the early clock-gate groups to bring their mean latency to the 75th
percentile of the others (group means 382 to 414 ps at SS). Setup at SS became
-35.6 ps, hold at SS and FF -2.0 ps after 7,293 hold buffers, and the SRAM clock
advance at FF 59 to 78 ps, above the 45 ps that the SRAMs' hold needs.

Global route of C7 (R1) had no overflow (M2 at 42% and M3 at 35% of capacity), but
with global-route parasitics setup fell to -99.2 ps before repair and -110.4 ps after
setup repair, hold repair and incremental rerouting. The worst path ran from a mask
bank's output register through the bank-select multiplexer, 136 ps of an INVx1 and
136 ps of an OA211 under wire load, into a lane's first multiply stage, launched
50 ps later than it was captured. Detailed routing was not started, because the flow
stops at global route while setup is worse than -50 ps.

Fix: the lanes now register the multiplexed weight and pixel before the multiply, as
the plan's pipeline gives it (moment latency 30). The tree and route trials have not
been repeated on that RTL.

G3: gate-level bench on P6
--------------------------

The gate-level check passed all 24 items on P6's synthesized and placed netlists
(774 s with four cores), so the lane operand registers and the ABC delay target left
the bench's results unchanged.

C8 and C9: clock tree on P6
---------------------------

The tree of C7 was built on P6's placement. After setup and hold repair C8 stood at
-0.5 ps of setup at SS and +0.4 ps of hold, with 6,504 hold buffers of BUFx2 and 63%
utilization. The project's clock check measured, with placement parasitics:

.. code-block:: text

   SS core_clk  registers 12514  insertion min  417.4  mean  462.5  max  508.9  skew   91.5
   SS ring_clk  registers   291  insertion min  174.0  mean  177.4  max  182.2  skew    8.2
   FF core_clk  registers 12514  insertion min  242.2  mean  267.1  max  297.3  skew   55.1
   FF sram ... advance 53.1 to 76.5 ps
   FAIL core_clk skew 91.5 ps at SS over 60 ps

The SRAM clock advance at FF stays above the 45 ps that the SRAMs' input hold needs.
The core_clk skew at SS misses the project's 60 ps target. The tree builder's own
latency balancing added 91 delay buffers in chains of up to four BUFx12f on the
ungated branches, and these add OCV on paths that share little of the tree (about
17 ps of reconvergence credit on the worst path).

The platform's DONT_USE pattern ``*xp*`` also keeps out the HB delay cells. C9 frees
the RVT HB cells for hold repair alone: 4,382 hold buffers in place of 6,504, 62%
utilization, setup -1.4 ps and hold -1.0 ps at SS and FF.

R2: global route with one repair round
--------------------------------------

Global route of C8 had no overflow (M2 at 42%, M3 at 35%). With global-route
parasitics setup was -108.2 ps and hold -63.1 ps, mostly scan hops within the line
store. One round of repair_design, setup and hold repair, legalization and
incremental rerouting met setup (+0.1 ps) before the reroute and left -161.1 ps
after it:

.. code-block:: text

   u_integrator.u_sequencer.drain_inverse$_DFFE_PP_/QN   134.0
   _096897_/Y (NAND2x1)                                    97.7
   place4952/Y (BUFx2)                                    334.0
   ...
   u_integrator.g_bank[2].u_bank.write_data[51]$_DFF_P_/D
   -161.1   slack (VIOLATED)

The nets that repair had buffered were estimated from placement and then routed
longer, and hold repair, limited by setup, placed only 29 buffers. Fix: the global
route stage repairs in rounds (design, setup, hold, setup), and each round reroutes
the nets it touched and reads their routes before the next.

L1: logic checks on the tree's netlist
--------------------------------------

The sign-off command's size, structure, crossings, equiv and rtl checks passed on
C9's database (scan chains, tree and hold buffers in place). equiv compares with
``scan_en`` held at 0, and rtl rests 267 of 39,982 compare points (adder-tree bits of
the moment path) on 20,000 random cycles instead of a proof; the command prints both
as notes. rtl took 916 s with four cores.

R3: global route with repair in rounds
--------------------------------------

Global route of C9, with the pin access computed first, again had no overflow (M2 at
41.6%, M3 at 34.5%, M7 under 1%). Each repair round rerouted what it had touched:

=================================  ==============  ============  ========
Step                               Setup SS (ps)   Hold (ps)     Buffers
=================================  ==============  ============  ========
global route                       -97.9           -41.3         
repair_design, rerouted            -129.5          -56.1         250
setup repair, rerouted             -0.8            -56.1         157
hold repair (HB cells), rerouted   -3.8            -2.6          2,389
setup repair, rerouted             0.0             -2.6          2
=================================  ==============  ============  ========

Hold repair took most of the stage's 32 minutes, because each trial buffer is
checked against the setup margin of 10 ps. Standard-cell area rose to 20,594 um2
(64% of the core).

D1: first detailed route
------------------------

Detailed routing of R3 ran with 12 threads, after filler and decap cells of every
threshold voltage had been placed. The router's violation count fell as follows:

=========  ==========  ============
Iteration  Violations  Elapsed
=========  ==========  ============
0          31,965      21 min
1          7,057       31 min
2          5,965       26 min
3          1,170       23 min
4          749         13 min
5          588         13 min
=========  ==========  ============

The rest after iteration 5 lay mostly on M4 (123 shorts, 62 spacing, 56 end-of-line
keep-out, 12 rectangle-only) and M5 (140 spacing), and iteration 6 had reached 579 at
its midpoint. The run was stopped there, at 2 h 12 min and 32 GB peak, with no routed
database written, because the router writes its database only at the end. The
router's own marker file was therefore not written either, so the places of the
remaining markers are not known. No routed timing, DRC or LVS result exists yet.

Sign-off run Q1 on R3's database shows two faults that routing will not remove (see
below): M6 shapes over 640 nm tall above the mask banks, and port pins narrower than
44 nm on M4 and M5. Both come from the floorplan and power grid stages.

Q1: whole sign-off run on the global-route database
---------------------------------------------------

With no routed database, the whole sign-off run (``signoff run
signoff/varde_dpc.toml -D layout=build/varde_dpc/9_grt --record``, commit 27315fc, 14
cores) read R3's database and a GDS streamed from its DEF. Its figures are in
``runs/signoff.csv``. It ended SIGNOFF FAIL, with every failed item since listed in
``signoff/pending``:

============================================  ==========================================
Checks                                        Result
============================================  ==========================================
lock, design, bench, coverage, mutants,       pass
gatesim, size, equiv, rtl, structure,
crossings, placement, macros, goals
grid                                          20,322 supply pins of tree and repair cells
                                              on no net
routing, lvs                                  every signal net open; 18,930 n-wells
                                              without a tap (no fill yet)
drc                                           M4.W.5 (126), M5.W.5 (12), M6.W.2 (118)
timing checks, power, ir                      error: no routed net to extract
============================================  ==========================================

The gate-level bench passed all 24 items on the synthesized and global-route
netlists, and rtl rested 267 of 39,982 compare points on random cycles, as in L1.
Two of the DRC rules come from the floorplan: the port pins were 24 nm squares, and
the deck wants 44 nm along the layer. The third comes from the power grid. The stacked
vias from the M5 straps to the 1.2 um M8 straps carry M6 pads 1.15 um tall, where M6
shapes may be at most 640 nm tall:

.. code-block:: text

   M6.W.2 40.233 132.937 40.287 134.083
   VIA_via6_7_120_1200_15_1_78_78 (40.233,132.948;40.287,134.072)

The floorplan now draws pins 96 nm long, and the M8 straps are 0.544 um wide at half
the former pitch. The DRC deck's rule items passed on a GDS of the new power grid
database (run alone with ``--only drc``; its cells were not yet placed, so only the
rule items count). The other misses need the routed database.

P7, C10 and R4: placement, tree and global route with the new grid
------------------------------------------------------------------

Run D1's router spent most of its violations on M2 to M4. Every M5 strap reaches
every rail of its net through a V2-V3-V4 stack, and the stacks' M3 and M4 pads block
the tracks through them, so the M5 pairs now stand 10.8 um apart instead of 5.4 um.
The rails' own drop between straps grows by about 1 mV at the block's current
density. The port pins are 96 nm long and the M8 straps 0.544 um wide, as found by
Q1. The same netlist as P6 was placed again: 19,351 um2 of standard cells (60% of
the core) and -0.5 ps setup at SS.

The tree (C10) was built as in C9. It ended at -14.0 ps setup (TNS -16.2 ps) and
-0.4 ps hold, with 4,267 hold buffers and 20,210 um2, in 300 s. The project's clock
check on its database:

.. code-block:: text

   SS core_clk  registers 12514  insertion min  437.7  mean  461.7  max  532.3  skew   94.5
   FF core_clk  registers 12514  insertion min  250.4  mean  266.4  max  305.0  skew   54.7
   SS ring_clk  registers   291  skew    9.9 (FF 7.9)
   FF sram advance 48.3 to 57.9 ps (SS 91.0 to 103.2 ps)
   FAIL core_clk skew 94.5 ps at SS over 60 ps

The first global route of C10 had no overflow, with M2 at 39.5%, M3 at 31.8%, M4 at
23.3% and M5 at 9.9% (R3: 41.6% and 34.5% on M2 and M3). The incremental router
then stopped with GRT-0116 after setup repair, so every round now routes the whole
design again, which takes about 30 s:

=================================  ==============  ============  ========
Step                               Setup SS (ps)   Hold (ps)     Buffers
=================================  ==============  ============  ========
global route                       -46.9           -12.1
repair_design, rerouted            -77.4           -28.9         51
setup repair, rerouted             -5.6            -13.1         194
hold repair (HB cells), rerouted   -8.7            -6.2          438
setup repair, rerouted             -0.2            -5.4          4
=================================  ==============  ============  ========

The stage took 833 s (R3: 1,909 s), because hold repair had 446 endpoints to mend
instead of several thousand. Standard-cell area is 20,283 um2 (63% of the core).

D2: detailed route of R4
------------------------

Detailed routing of R4 ran with 12 threads and wrote the router's markers after each
iteration. It converged faster than D1 but stopped in iteration 6 with an internal
error and wrote no database:

=========  ==========  ============  ==========  ============
Iteration  D2          Elapsed       D1          Elapsed
=========  ==========  ============  ==========  ============
0          25,920      19 min        31,965      21 min
1          5,714       26 min        7,057       31 min
2          4,559       20 min        5,965       26 min
3          862         15 min        1,170       23 min
4          673         14 min        749         13 min
5          419         9 min         588         13 min
=========  ==========  ============  ==========  ============

.. code-block:: text

   Error: checkConnectivity break, net u_integrator.g_bank\[3\].read_data\[50\]
   Error: checkConnectivity break, net u_integrator.g_bank\[3\].u_bank.write_data\[40\]
   [ERROR DRT-0206] checkConnectivity error.

Six nets broke, four of them on the pins of integrator bank 3. The markers after
iteration 3 lie in two places. About 310 sit in the 10 um square at x 120 to 130 um,
y 60 to 70 um, which holds 62 clock buffers (42 BUFx8, 19 BUFx12f, one BUFx24) of
the line store's gated-clock trees at 75% cell density. Most of the other 340 sit in
the 9 um channel between integrator banks 2 and 3 (x 196.8 to 205.8 um), where the
pins of both banks face each other with their hold buffers. Neither place is changed
by the router's settings. The gated trees' buffer sizes and the bank channel's width
are the next changes to the flow and the floorplan, and neither has been made or
tried.

The route stage now stops after iteration 5, so that the same input writes a
database with the markers of that iteration (419 in D2). That run had not finished
when this record was written, and no routed timing, DRC or LVS result exists yet.
P8, C11 and R5: tile channels of 12 um and padded tree buffers
--------------------------------------------------------------

This placement was routed in D4, which failed; its floorplan was then changed again
(see D3 and D4).

After iteration 5 of D2, about 290 of the 419 markers lay in the channel between
integrator banks 2 and 3: spacing to the supply on M4 and M5, and shorts between
the escapes on M4. One M5 strap pair of the core grid (VSS at x 196.80 um) ran
0.04 um outside bank 2's pin edge (196.76 um), and a second pair ran down the middle
of the 9 um channel. The floorplan of this run gave both tile channels 12 um, as the
mask channels have. The tile row starts at x 131.6 um (was 137.6 um), and each tile
channel holds one strap pair, 3.0 um or more from either bank's pins; the power grid
database of this run has no other M5 strap in either channel. The corridor between
the macro rows was 38.6 um.

The other markers sat among the line store's gated trees, where the tree builder
gives each of the 64 clock gates two levels of BUFx8 and BUFx12f: about 90 of them
stood in a 14 um square with the gates' registers. The tree, global-route and ECO
stages now give those two buffer types eight sites (0.43 um) of padding on each side
before they legalize.

The netlist of P6 was placed again (P8): 19,363 um2 of standard cells (60% of the
core) and -7.4 ps setup at SS. The floorplan, SLVT, fanout and utilization checks
pass. The tree (C11) ended at -2.1 ps setup (TNS -2.5 ps) and +0.2 ps hold, with
4,264 hold buffers and 20,212 um2, in 308 s. The project's clock check on its
database:

.. code-block:: text

   SS core_clk  registers 12514  insertion min  419.8  mean  457.3  max  492.0  skew   72.2
   SS ring_clk  registers   291  insertion min  157.4  mean  167.4  max  180.1  skew   22.6
   FF core_clk  registers 12514  insertion min  243.2  mean  263.7  max  294.7  skew   51.5
   FF ring_clk  registers   291  insertion min   88.0  mean   93.5  max  100.2  skew   12.2
   FF sram advance 48.9 to 56.5 ps (SS 91.9 to 117.0 ps)
   FAIL core_clk skew 72.2 ps at SS over 60 ps

The core_clk skew at SS fell from 94.5 ps (C10) to 72.2 ps and still misses the
project's 60 ps target; the ring_clk skew rose from 9.9 to 22.6 ps. Global route (R5)
had no overflow, with M2 at 39.7%, M3 at 32.5% and M4 at 23.5%:

=================================  ==============  ============  ========
Step                               Setup SS (ps)   Hold (ps)     Buffers
=================================  ==============  ============  ========
global route                       -43.5           -6.3
repair_design, rerouted            -44.6           -17.9         180
setup repair, rerouted             -1.4            -22.7         236
hold repair (HB cells), rerouted   -29.5           -5.0          647
setup repair, rerouted             -11.0           -2.5          6 resized
=================================  ==============  ============  ========

The stage took 1,257 s at a lower priority while detailed route D3 ran on 12 threads.
Standard-cell area is 20,333 um2 (63% of the core). Setup ends 10.8 ps worse than R4
and hold 2.9 ps better.

D3 and D4: detailed routes of R4 and R5
---------------------------------------

D3 was the route stage of R4 again, capped at iteration 5. Its first iterations left
18,494 and 5,142 markers (D2: 25,920 and 5,714), so the router's result on the same
database and thread count differed from D2's. D4, the route of R5, was started
beside it while D3 was in iteration 2. The machine ran out of memory, and the kernel
ended D3 at 31 GB: one route at 12 threads needs about 32 GB, and two cannot run
side by side on this machine.

D4 stopped 30 s into iteration 0 with the router's DRT-0255 (maze route cannot find
a path) on twelve nets, all on the pins of integrator banks 1 and 2, whose clock
pins among them:

.. code-block:: text

   Failed to find a path between pin u_integrator.g_bank\[1\].u_bank.u_macro/rd_out[57] and source aps:
   ( 308 713 3 ) (Idx) / ( 159600 27708 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_integrator.g_bank\[1\].read_data\[57\] in worker of routeBox ( 159600 23940 ) ( 163590 27930 ).

The fakeram pins are 24 nm squares on M4 at the bank's edge, off the M4 tracks.
With 12 um channels banks 1 and 2 had moved 3.0 um from their place in D2, and an
M5 track then ran over every pin (bank 1's pin rd_out[57] spans x 160.320 to
160.344 um, and an M5 track lies at 160.332 um). Bank 0 had moved 6.0 um, 125 M5
tracks, and bank 3 had not moved; neither had a failing net. The tile channels are
now 13.32 um, the 9 um of D2 plus two 2.16 um steps of the core's grid, so every bank
moves by whole steps and keeps D2's pins between M5 tracks.

P9, C12 and R6: tile channels of 13.32 um
-----------------------------------------

The flow of R5 with tile channels of 13.32 um (commit dd97d60). The tile row starts
at x 128.96 um, the corridor between the macro rows is 35.9 um, and the M5 strap
pair in each tile channel stands 4.4 um from bank 2's pins and 5.1 um or more from
the other banks' pins. The placement (P9) has 19,364 um2 of standard cells (60% of the
core) and +2.6 ps setup at SS, and the floorplan, SLVT, fanout and utilization
checks pass. The tree (C12) ended at -10.7 ps setup (TNS -16.7 ps) and -1.8 ps hold,
with 4,920 hold buffers and 20,290 um2, in 311 s. The project's clock check on its
database:

.. code-block:: text

   SS core_clk  registers 12514  insertion min  427.0  mean  466.4  max  502.9  skew   75.9
   SS ring_clk  registers   291  insertion min  156.3  mean  165.7  max  177.8  skew   21.6
   FF core_clk  registers 12514  insertion min  246.1  mean  268.5  max  302.8  skew   56.7
   FF ring_clk  registers   291  insertion min   87.3  mean   92.6  max   99.6  skew   12.3
   FF sram advance 50.3 to 65.0 ps (SS 92.9 to 126.0 ps)
   FAIL core_clk skew 75.9 ps at SS over 60 ps

Global route (R6) had no overflow, with M2 at 39.3%, M3 at 32.1% and M4 at 23.3%, in
741 s:

=================================  ==============  ============  ========
Step                               Setup SS (ps)   Hold (ps)     Buffers
=================================  ==============  ============  ========
global route                       -53.5           -10.9
repair_design, rerouted            -57.9           -16.4         134
setup repair, rerouted             -14.0           -16.2         141
hold repair (HB cells), rerouted   -7.1            -8.6          528
setup repair, rerouted             -15.7           -6.5          8 resized
=================================  ==============  ============  ========

Standard-cell area is 20,380 um2 (63% of the core). Setup ends 15.5 ps worse than R4
and hold 1.1 ps worse; the last setup round resized eight cells on the estimate and
lost 8.6 ps once the design was routed again. Detailed routing was started on it (D5)
with 15.7 ps of setup left for the ECO stage.

D5: detailed route of R6
------------------------

The route of R6 passed iteration 0 without the pin failures of D4, and converged
faster than D2:

=========  ==========  ==========
Iteration  D5          D2
=========  ==========  ==========
0          17,745      25,920
1          4,157       5,714
2          3,291       4,559
3          418         862
4          229         673
5          83          419
=========  ==========  ==========

The six iterations took about 1 h 30 min. The router then ran one more pass on its guides,
which ROUTE_ITERATIONS does not stop, and its last connectivity check stopped the
run with DRT-0206 on seven nets, five of them on the read data pins of integrator
bank 3, as in D2 (read_data[50] failed in both):

.. code-block:: text

   Error: u_integrator.g_bank\[3\].read_data\[50\] 1 pin not visited #guides = 8
   Error: checkConnectivity break, net u_integrator.g_bank\[3\].read_data\[50\]
   [ERROR DRT-0206] checkConnectivity error.

Bank 3 stands in the same place in D2 and D5, at the core's east edge. The router
writes its wires into the database before it raises DRT-0206, so the route stage now
keeps that database, prints the error and leaves the open nets to the routing and
LVS checks. The route was started again with that change (D6).

D6 and Q2: the routed database and its whole sign-off run
-----------------------------------------------------------

D6 is the route stage of R6 again, with the change that keeps the database after
DRT-0206 (commit ddc4239). Its iterations gave the same counts as D5 (17,745 after
iteration 0, 83 after iteration 5), so the router repeats at 12 threads, and the same
seven nets stopped it. It took 5,915 s and 33 GB. Finishing found five more nets of
integrator bank 3's write data without wires (ODB-0232); the finish stage now reports
them and goes on. The GDS, the abstract, the SS and FF timing views and the layout
picture (``runs/route.png``) were made from it.

The whole sign-off run Q2 (``signoff run signoff/varde_dpc.toml -j 12 --record -D
layout=build/d5/final``, on the build of commit ddc4239 with the finish change above)
read the routed database and its GDS. Its figures are in ``runs/signoff.csv``.
The project's own checks ran beside it on the same build.

============================================  ==========================================
Checks                                        Result
============================================  ==========================================
lock, design, bench, coverage, mutants,       pass
gatesim, size, equiv, structure, crossings,
placement, macros, grid, corners, sdc,
constrained, exceptions, power, ir
drc (74 of 368 windows)                       pass, apart from the three pending rows
                                              of Q1, which no longer fail
slack                                         setup -20.1 ps at SS (one endpoint);
                                              hold -3.3 ps at SS, -8.7 ps at FF (57
                                              endpoints)
electrical                                    681 pins over the 320 ps slew limit at SS
clocks                                        34 clock pins over 60 ps slew at TT
                                              (worst 99.1 ps)
parasitics, routing, lvs                      12 open nets at bank 3, 2 shorts and 59
                                              rule markers at banks 0 and 2
rtl                                           127 of 12,627 registers' next states
                                              differ from the RTL (not yet read)
============================================  ==========================================

Static IR drop was 1.69% on VDD and 1.84% on VSS (worst 11.8 and 12.9 mV), with the
supplies taken at the M9 pins. The run ended SIGNOFF FAIL after 2,338 s; the rtl
check took 2,329 s of it. Its register miss on the final netlist (row_column_sum of
the moment path first) has not been read; the gate-level bench and equiv passed on
the same run. The project's checks on the build: SLVT 12.5%,
register fanout 32, utilization 56.2% and 59.8%, floorplan and scan targets, the
four-state reset simulation and the scan shift of all eight chains through the
final netlist pass, and each selftest fails as it should; the clock check fails at
75.9 ps of core_clk skew at SS, as in C12. Every failing item has its row in
``signoff/pending``. The ECO stage, which would repair slew, setup and hold on the
extracted parasitics and route the open nets again, has not been run.

P5: placement after the lane operand registers
----------------------------------------------

The CI run of the RTL with the lane operand registers (latency 30) placed 73,197
synthesized cells (77,549 placed cells with taps) in a core of 224.64 x 149.04 um at
56.0% starting utilization, 61.0% after placement, with 8.2% SLVT and eight chains of
1,819 or 1,820 core_clk flops and 291 ring_clk flops. Setup at SS fell to -195.6 ps,
although no logic on that path had changed:

.. code-block:: text

   Startpoint: u_moment_path.centred_x[47]$_SDFF_PP0__clone2
   Endpoint: u_moment_path.u_centroid.numerator_x[46]$_DFF_P_
   ... 30 levels of OA211, OR4 and AO21 cells ...
   -195.6   slack (VIOLATED)

The divider's numerator add (32 ``|Sx|`` + S over 48 bits) was mapped as a chain. The
platform's ABC speed script used by synthesis has no delay target, so ABC trades
delay for area on every cone until it matches the longest cone it maps, and the
result moves with unrelated changes (P4 placed the same logic at -13.7 ps). The
synthesis now maps with Yosys's own ABC script against a delay target of 650 ps.

P6: placement with the ABC delay target
---------------------------------------

Same RTL as P5, synthesized against the 650 ps target: 66,173 synthesized cells and
9,421 um2 (P5: 73,197 and 9,957), 64,990 placed standard cells, 4,437 taps and nine
macros in a core of 220.32 x 146.88 um (die 224.64 x 151.20 um). Starting utilization
56.2%, 59.8% after placement. Setup at SS -1.4 ps (TNS -1.4 ps), hold before the tree
+11.5 ps at SS and -12.3 ps at FF. Repair at placement added 2,049 buffers (P5: 8,844).
SLVT 12.6% of cells. Cloning split 295 registers into 674 copies, and no core_clk
register but the reset synchronizers drives more than 32 sinks. Chains of 1,787 or
1,788 core_clk flops and one of 291 ring_clk flops. Stage times: synthesis 62 s,
floorplan 8 s, power grid 54 s, global placement 137 s, cloning 43 s, scan 24 s,
detailed placement 49 s (8 threads). The SLVT, fanout, utilization and floorplan
checks pass.

The placement shows a dense patch of cells near the centre of the core, where the
moment path's divider and the integrator meet; global routing has not been run on it.

B4: bench and mutants with the lane operand registers
-----------------------------------------------------

With the lane operand registers the moment latency is 30 cycles on every record and
the tile time stays 10,994 cycles. The first mutant run on that RTL showed survivor 98
again: the edges run placed its mid-pass reset a fixed number of cycles after the last
pixel word, and the extra moment stage moved the tile's start by one cycle. The reset
is now timed from the tile's last moment record, and the draw again catches 30 of 30
and 18 of 20, with survivors 95 and 109 left as in B3 and proved in F0.
