Varde-DPC integration notes
===========================

``varde_dpc`` is hardened as one flat ASAP7 block with nine SRAM macros. It takes detector
pixel words on its west edge, delivers moment and phase records on its east edge and is
configured through a register ring node on its north edge, where ``ring_clk`` enters.
``core_clk``, the resets and the scan ports are on the south edge. What the block does at
its ports is given in the Varde-DPC interface, and the ring protocol and the registers
are described there in sections Control ring and Registers.

Every figure below names the run that made it in the run records. The latest whole
sign-off run is Q11, ``make signoff`` on commit c540ba2 (the layout of commit a2f08b7's
flow: placement P11, whose cloning counts a register's sinks through buffers and
inverters, tree C14, global route R14 and route D14, finished by c540ba2's
threshold-voltage ECO). The SRAM macros have typical-only timing views and an assumed
power, so the timing, power and IR figures are estimates, and they are marked as such
below. No hand-off view of Q11's layout is part of a release; release 1.0's views are
those of route D11 (see Hand-off views).

Outline
-------

The outline was fixed at RTL freeze (``CORE_SIZE`` in the Makefile) and is derived in the
Varde-DPC specification, section Floorplan. The origin is the lower-left corner of the die.

==================================  ===========================  ======
Item                                Value                        Run
==================================  ===========================  ======
die                                 224.64 x 151.20 um           Q11
die area                            33,966 um2 (33,965.6)        Q11
core                                220.32 x 146.88 um           Q11
core area                           32,361 um2 (32,360.6)        Q11
core margin, every side             2.16 um                      Q11
placed cells                        69,935                       Q11
standard-cell area                  11,434 um2                   Q11
macro area (LEF outlines)           8,778 um2                    Q11
utilization, start and placed       56.2% and 59.9%              Q11
==================================  ===========================  ======

The macros are placed by ``flow/floorplan.py`` at fixed places. Their origins, as the
floorplan of P10 (the placement under D7) put them:

========================================================  ===============  ================  ======
Instance                                                  Macro            Origin (um)       Orient
========================================================  ===============  ================  ======
``u_moment_path.u_mask_fetch.g_bank[0].u_sram.u_macro``   fakeram_256x128  2.160, 65.040     MY
``u_moment_path.u_mask_fetch.g_bank[1].u_sram.u_macro``   fakeram_256x128  30.880, 65.040    R0
``u_moment_path.u_mask_fetch.g_bank[2].u_sram.u_macro``   fakeram_256x128  47.600, 65.040    MY
``u_moment_path.u_mask_fetch.g_bank[3].u_sram.u_macro``   fakeram_256x128  76.320, 65.040    R0
``u_integrator.g_bank[0].u_bank.u_macro``                 fakeram_256x64   128.960, 2.184    R180
``u_integrator.g_bank[1].u_bank.u_macro``                 fakeram_256x64   159.000, 2.184    MX
``u_integrator.g_bank[2].u_bank.u_macro``                 fakeram_256x64   175.720, 2.184    R180
``u_integrator.g_bank[3].u_bank.u_macro``                 fakeram_256x64   205.760, 2.184    MX
``u_integrator.u_filter.u_table.u_macro``                 fakeram7_256x32  214.120, 107.040  R0
========================================================  ===============  ================  ======

The GDS holds the macros as empty black boxes, because the kit has no layout for them
(see Hand-off views).

Pins
----

Every signal pin sits on the die edge named in the table, on the layer's track grid
(0.012 um plus whole 0.048 um pitches) and at least two tracks from its neighbour. Each
pin runs 96 nm into the die along its track and is 24 nm wide. Within a group the ports
follow the order listed, and a bus runs from bit 0 upwards, from south to north on the
west and east edges and from west to east on the north and south edges.

=====  =====  ==========================================================  =====  ==================
Edge   Layer  Ports, in order                                              Pins   Span (um)
=====  =====  ==========================================================  =====  ==================
west   M4     ``pix_valid``, ``pix_data[191:0]``, ``pix_row_end``,         195    y 4.2 to 63.0
              ``pix_pattern_end``
east   M4     ``phase_valid``, ``phase_data[31:0]``, ``phase_ready``       34     y 46.2 to 66.8
east   M4     ``mom_valid``, ``mom_data[63:0]``, ``mom_flags[2:0]``,       69     y 66.8 to 105.0
              ``mom_ready``
north  M5     ``ring_clk``, ``ring_in_valid``, ``ring_in_data[7:0]``,      19     x 97.0 to 210.1
              ``ring_out_valid``, ``ring_out_data[7:0]``
south  M5     ``scan_in[7:0]``, ``core_rst_n``, ``ring_rst_n``,            20     x 22.2 to 109.0
              ``core_clk``, ``scan_en``, ``scan_out[7:0]``
=====  =====  ==========================================================  =====  ==================

The pixel pins are in lane order, so lane k (``pix_data[12k+11:12k]``) lies south of lane
k + 1. The pins are spread evenly over each span. The spans are those of the floorplan of
P10, which ``flow/floorplan.py`` derives from the outline and the macro sizes.

Supplies and layers
-------------------

The block has two supply nets, ``VDD`` and ``VSS``. Its supply pins are the M9 straps of
the power grid (``flow/pdn.tcl``), which run north to south over the whole core.

=====  ==========  =====================================================================
Layer  Direction   Use in the block
=====  ==========  =====================================================================
M1     vertical    cell pins and followpin rails (0.018 um), reached by vias only
M2     horizontal  followpin rails (0.018 um, 0.54 um pitch) and signals
M3     vertical    signals
M4     horizontal  signals, clock nets, macro pins, west and east pins
M5     vertical    straps (0.12 um, pairs every 10.8 um), signals, clock nets, north and
                   south pins
M6     horizontal  straps (0.288 um, pairs every 5.4 um), signals, clock nets
M7     vertical    signals and clock nets
M8     horizontal  straps (0.544 um, 0.544 um apart, pairs every 10.8 um)
M9     vertical    straps (1.6 um, 1.6 um apart, pairs every 21.6 um), the supply pins
=====  ==========  =====================================================================

Signals route on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry supply only. The
abstract LEF is written with ``write_abstract_lef -bloat_occupied_layers``, which covers
each layer that holds a shape with an obstruction over the whole outline. No layer from
M1 to M9 is therefore free over the block, and chip signals must route around it. The
kit's technology LEF has one routing layer above M9 (Pad), which the block leaves free.

Clocks
------

Each clock pin drives one tree, rooted at a BUFx12f buffer. The nine SRAM clock pins
hang on the core_clk register tree. The tree figures below come from the project's clock
check on the clock-tree database of C14, with placement parasitics, in Q11's make (the
release build's tree, K4's, had 87.6 ps of skew and 398.7 ps of mean insertion at SS).
The routed layout's own clock arrivals are in the Liberty views and are not kept in the
run records.

==========  =====  ============  ============  ===============  ===============  ============
Clock       Edge   Period func   Period shift  Insertion SS     Insertion FF     Skew SS, FF
==========  =====  ============  ============  ===============  ===============  ============
core_clk    south  1,000 ps      10,000 ps     357.4 to 413.5,  210.4 to 247.6,  56.0, 37.2 ps
                                               mean 384.6 ps    mean 229.4 ps
ring_clk    north  10,000 ps     10,000 ps     155.5 to 174.0,  86.5 to 97.1,    18.5, 10.6 ps
                                               mean 164.2 ps    mean 91.6 ps
==========  =====  ============  ============  ===============  ===============  ============

``ring_clk`` is asynchronous to ``core_clk``. Both clocks take 30 ps of setup and 8 ps of
hold uncertainty, with a 5% derate on cells and nets and 10% on the SRAM macros. Setup
is met at SS (0.63 V, 100 C) and hold is checked at SS, TT and FF. In Q11, 6 of the
12,909 register clock pins read more than the 60 ps slew limit at TT, at most 89.5 ps
(``u_moment_path.u_mask_fetch.g_lane[8].weight_bank[0]``), and stand in
``signoff/pending``. The core_clk skew of 56.0 ps at SS (C14, the tree of Q11; 87.6 ps
on the release build's tree, K4's) misses the specification's clock tree budget of
22 ps (see Open items).

Port budgets
------------

Each budget is the delay outside the block. It is taken against the mean arrival of the
port's clock at the block's registers, with clock gates and macros left out. The
constraints name the clock pin of the register nearest that mean at every corner as the
reference pin (the sign-off command's ``at_mean_arrival``). The chip must therefore
clock the register outside at that arrival, for example 384.6 ps after the core_clk pin
at SS on C14's tree, and the outside path then has the budget in the table. Every input is
driven by a BUFx2_ASAP7_75t_L cell and every output drives 10 fF in the constraints.

==================================================  =====  ========  =======  =====  =====================
Ports                                               Dir    Clock     Max      Min    Mode
==================================================  =====  ========  =======  =====  =====================
``pix_valid``, ``pix_data``, ``pix_row_end``,       in     core_clk  400 ps   0      func and shift
``pix_pattern_end``
``mom_valid``, ``mom_data``, ``mom_flags``,         out    core_clk  550 ps   0      func and shift
``phase_valid``, ``phase_data``
``mom_ready``, ``phase_ready``                      in     core_clk  550 ps   0      func and shift
``ring_in_valid``, ``ring_in_data``                 in     ring_clk  4.5 ns   0      func and shift
``ring_out_valid``, ``ring_out_data``               out    ring_clk  4.5 ns   0      func and shift
``scan_in[6:0]``                                    in     core_clk  400 ps   0      func
``scan_out[6:0]``                                   out    core_clk  400 ps   0      func
``scan_in[6:0]``, ``scan_out[6:0]``                 both   core_clk  3.0 ns   0      shift
``scan_in[7]``, ``scan_out[7]``                     both   ring_clk  3.0 ns   0      func and shift
``core_rst_n``, ``ring_rst_n``                      in     none      1.0 ns   none   func and shift
``scan_en``                                         in     none      static   none   0 in func, 1 in shift
==================================================  =====  ========  =======  =====  =====================

The reset pins are asynchronous. Their path to the first synchronizer stage is bounded at
1.0 ns without reference to a clock and has no hold check, so the chip needs no timing
relation between a reset and either clock. ``scan_en`` is a constant in both modes.

The sign-off run times the ports inside the figures of the whole design, and no slack of
the port paths alone is kept in the run records. The figures are estimates.

=================================  =============  =============  =============  ======
Check                              SS             TT             FF             Run
=================================  =============  =============  =============  ======
setup                              +5.9 ps        +122.6 ps      +179.2 ps      Q11
hold                               +14.1 ps       +9.8 ps        +0.6 ps        Q11
pins over the 320 ps slew limit    6 (worst       2 (worst       3 (worst       Q11
                                   324.0 ps)      321.2 ps)      325.3 ps)
core_clk port skew                 34.3 ps        27.3 ps        24.6 ps        Q11
=================================  =============  =============  =============  ======

Resets
------

Each reset pin passes a two-flop synchronizer in both clock domains. The windows in which
each domain is in reset, and what a reset of one domain does to the other, are given in
the Varde-DPC interface, section Resets. Each reset must be held low for at least
8 ring_clk cycles (80 ns at 100 MHz), with both clocks running, because the reset acts
only through the synchronizers. The two resets may be applied together or each alone,
and a reset may be asserted again at any time after it rises, each time for at least
the minimum length. ``ring_clk`` runs at a fixed frequency of at most 100 MHz, at which
the ring domain is timed.

The block is brought up in this order:

1. Start both clocks and hold ``scan_en`` low.
2. Drive ``core_rst_n`` and ``ring_rst_n`` low for at least 8 ring_clk cycles (80 ns at
   100 MHz) and release them.
3. Start the pixel stream no earlier than core_clk edge 3 after ``core_rst_n`` rises, the
   first edge at which a word is taken.
4. Start the first ring frame no earlier than ring_clk edge 4 after ``ring_rst_n``
   rises, after at least one byte with ``ring_in_valid`` low. A frame addressed to the
   node is answered normally once its byte 6 is taken at ring_clk edge 2 or later after
   ``core_rst_n`` rises, provided core_clk runs at least as fast as ring_clk.
5. With the enable clear, load the mask table (``MASK_ADDR`` = 0, then 4,096
   ``MASK_DATA`` writes) and the filter table (``FILTER_ADDR`` = 0, then 256
   ``FILTER_DATA`` writes), write ``CENTRE`` and ``GAIN``, and set ``CONTROL.enable``.

The registers are described in the Varde-DPC interface, section Registers, and the table
word layout in the Varde-DPC specification, section Table writes. The tables keep their
contents through a reset but not through a scan shift.

Scan
----

Every flop is a scan flop (SDFH) on one of eight chains, stitched by location after
global placement (``flow/scan.py``). No chain ends on a synchronizer's first stage.

======  ========  =================  ===============  ================
Chain   Clock     Flops (Q11)        Input            Output
======  ========  =================  ===============  ================
0 to 6  core_clk  1,802 or 1,803     ``scan_in[k]``   ``scan_out[k]``
7       ring_clk  291                ``scan_in[7]``   ``scan_out[7]``
======  ========  =================  ===============  ================

The clock check of C14 counts 12,618 core_clk and 291 ring_clk registers. The ASAP7 scan
flop has only its inverted output (QN), and every link of a chain runs from QN to the
next flop's scan input. Each link therefore inverts, and a chain's output is the
inverse of the bit shifted in when the chain has an odd number of flops. The scan shift
simulation (``make scan-sim``) traces every chain through the netlist and prints its
length and output polarity.

=========================================  ==============================================
Item                                       Value
=========================================  ==============================================
mode                                       ``shift``, ``scan_en`` high
shift clocks                               core_clk and ring_clk at 100 MHz (10 ns)
input and output budgets                   3.0 ns against each chain's clock
shifts for a full load                     1,803 (18.03 us, Q11's chains)
SRAM chip enables                          low while ``scan_en`` is high
clock gates                                pass the clock while ``scan_en`` is high
after a shift                              both resets, then both tables reloaded
=========================================  ==============================================

``scan_en`` changes only between shift and capture, which the tester must space by one
100 MHz cycle. The flow buffers its tree into both domains against a 9 ns bound without
a hold check on that spacing. Capture with ``scan_en`` low is timed by the ``func``
mode. The scan shift simulation of all eight chains passed on the final netlist of Q11's build.
Shifting, the tables and the test mode are described in the Varde-DPC interface, section
Test mode.

Power and IR drop
-----------------

Power is taken at TT with the activity of the testbench's workload run on the final
netlist, with core_clk at 1.0 GHz. The sign-off configuration adds the specification's
macro figures (3 mW for each 256x128 bank and 1.5 mW for each other macro, 19.5 mW in
all). Static IR drop is computed at that power with the supplies taken at the M9 pins.
Both figures are estimates.

=====================================  ===================  ======
Figure                                 Value                Run
=====================================  ===================  ======
power, workload at TT                  64.4 mW              Q11
static IR drop, VDD                    1.90%                Q11
static IR drop, VSS                    1.85%                Q11
worst drop, VDD and VSS                13.3 and 13.0 mV     Q11
=====================================  ===================  ======

The specification allows 3% per rail, and the drops of the block and of the chip's grid
add. The block uses 63% of the limit on VDD and 62% on VSS, so the chip's grid up to the
M9 straps must stay within 1.10% of the supply on VDD and 1.15% on VSS.

Hand-off views
--------------

``make views`` writes the views from the finished database (``final.odb``) into the
``views`` folder of the build, ``build/varde_dpc/views`` by default, and builds the GDS
first. The set of release 1.0 was made from D11's database, finished without the ECO stage,
for Q6, with both modes' constraints and the clone list. The latest set is Q11's, made
by its ``make signoff`` from the threshold-voltage ECO's database (``11_vt.odb``) of
route D14: its layout, abstract and parasitics hold D14's wires, and its netlist, timing
models and clone list hold the 356 swapped cells. It is not a release.

====================  ================================  ======  ======  ====================================
View                  File                              Corner  Mode    Rests on
====================  ================================  ======  ======  ====================================
layout                ``varde_dpc.gds``                 ..      ..      ``final.def`` and the kit's cell
                                                                        layouts, with the macros as black
                                                                        boxes
abstract              ``varde_dpc.lef``                 ..      ..      ``final.odb``, with pins and
                                                                        whole-layer obstructions
timing model, slow    ``varde_dpc_SS.lib``              SS      func    SS parasitics and cells,
                                                                        typical-only SRAM views (estimate)
timing model, fast    ``varde_dpc_FF.lib``              FF      func    FF parasitics and cells,
                                                                        typical-only SRAM views (estimate)
netlist               ``varde_dpc.v``                   ..      both    routed netlist with scan chains,
                                                                        without taps, fillers and decaps
parasitics, slow      ``varde_dpc_SS.spef``             SS      both    the platform's extraction rules and
                                                                        via resistances
parasitics, fast      ``varde_dpc_FF.spef``             FF      both    the same rules and wires as SS
constraints, func     ``varde_dpc_func.sdc``            SS      func    ``constraints/func.sdc`` as read on
                                                                        the final database
constraints, shift    ``varde_dpc_shift.sdc``           SS      shift   ``constraints/shift.sdc`` as read on
                                                                        the final database
clone list            ``varde_dpc_clones.rpt``          SS      func    4_gplace, 5_clone and the final
                                                                        database (see below)
====================  ================================  ======  ======  ====================================

ASAP7 has one set of extraction rules, so the SS and FF parasitics hold the same wires
and the corners differ only in their cells. The timing models are written one corner a
session with an ideal drive on the inputs, because the model would otherwise count the
constraints' driving cell on the clock port into every arc. The chip's own drivers must
therefore be timed at the chip level. The files in ``constraints/`` source the sign-off
command's ``sdc.tcl`` for the mean clock arrival, so a chip flow without that command
reads the written SDC instead.

The clone list (``flow/clone_list.py``) has one row for each cloned register and for
each copy, with the sinks that it drives and its worst setup slack at SS before the
cloning (``4_gplace.odb``), after it (``5_clone.odb``), both on placement parasitics with
ideal clocks, and on the final database with the SS SPEF and propagated clocks. Sinks
are counted through buffers and inverters. The release build's list, made when the
count passed through buffers only, has 379 copies, and its placement has 104 core_clk
registers over 32 sinks by the present count (run P11), which the list leaves out. The
flow's cloning from commit a2f08b7 gives 483 copies, each driving its inverted loads
through an inverter of its own, and leaves no core_clk register but the reset
synchronizer stages over 32 sinks after placement (``scripts/check_fanout.py``, P11);
Q11's views hold its list.

Open items
----------

The block is not signed off. The first four items stand in ``signoff/pending`` with
these figures, and the last one is open in the flow. Q11 ended SIGNOFF OPEN, so no other
check fails. Route D14 ended with no router marker and Q11's LVS trace with no short,
so the markers and shorts of the release build (175 and 25 in Q9) have left the list,
and Q11 meets hold at FF (+0.6 ps), which Q10 missed by 4.7 ps on 7 endpoints.

======================  ====================================  ====  ============================================
Item                    Latest figure                         Run   Reason
======================  ====================================  ====  ============================================
slew                    6 pins over 320 ps at SS, worst       Q11   scan enable pins of three split copies of
                        324.0 ps                                    the line store's transfer gate, and three
                                                                    logic pins on a register copy's net: long
                                                                    nets with SLVT drivers, which no swap
                                                                    mends (V3)
clock pin slew at TT    6 of 12,909 pins over 60 ps, worst    Q11   two registers of the mask fetch's lane 8
                        89.5 ps                                     weight bank hang 44 um from the rest of
                                                                    their leaf net, and four line store
                                                                    registers below theirs (V3)
rtl check               6,521 of 12,251 registers differ      Q11   taken as the check's own fault from the
                                                                    cloning on, while equiv and the project's
                                                                    clone check pass
core_clk skew at SS     56.0 ps and 384.6 ps of mean          C14   the split tree (K11) on P11's placement;
                        insertion, against the tree budget's        the release build's tree had 87.6 ps and
                        22 ps and 300 ps                            398.7 ps (K4)
ECO route               its route on D9 took 46 and 43 min    E7    the router's iterations cover the whole
                        for two iterations and stopped with         die, and its pin access covers only the
                        DRT-1231 on an untouched pin; with          new and resized cells; held nets did not
                        the far nets held, 40 min and 9,700   E8    lighten the iterations; on D11 unchanged,
                        markers for its first; on D11         E9    the router stopped with DRT-1231 as well;
                        unchanged, half an iteration in 36          on D14 most markers lay on clock nets
                        min, then DRT-1231; on D14, for 14    E10   that the ECO had not touched, and the
                        slew buffers and 3 clock leaves,            router's checker finds 895 markers on
                        2,747 and 1,993 markers after 22            D14's finished route, which the sign-off
                        min each, then DRT-1231                     deck does not
======================  ====================================  ====  ============================================

Not checked
-----------

==========================================  ========================================================
Item                                        Reason
==========================================  ========================================================
DRC outside 74 of 368 windows (Q11)         the sign-off command draws the windows that it checks
SRAM layout, DRC and LVS inside the macros  the kit has no layout for the fakeram macros, which stay
                                            black boxes in the GDS
SRAM timing at SS and FF                    the macros have typical-only views, derated by 10%, so
                                            every slack and both timing models are estimates
antennas                                    the ASAP7 technology LEF states no antenna rules
``scan_en`` transition timing               it is held constant in both sign-off modes, and only the
                                            flow bounds its tree, at 9 ns
scan test patterns                          the project makes no ATPG patterns, and the scan shift
                                            simulation checks only the chains
late ring answers                           the bench runs ``core_clk`` without a pause and at
                                            least as fast as ``ring_clk``, so every answer is in
                                            time and the error bit of a late answer is not seen
clock skew on the routed layout             the project's clock check runs on the clock-tree
                                            database
clock arrivals of the routed layout         held in the Liberty views, not kept in the run records
slack of each port                          not kept in the run records
current density and dynamic IR drop         the sign-off command judges static drop only
survivor proofs on the netlist              the proofs of survivors 95 and 109 (F0) cover the RTL
flat timing across a hierarchy              the block is flat, so there is no level to join
==========================================  ========================================================
