Varde-DPC specification
=======================

Varde-DPC computes the centre of mass of every diffraction pattern delivered by a
pixelated electron detector and integrates the resulting differential phase contrast
(DPC) over 32 x 32 tiles of scan positions. It is one flat ASAP7 block, ``varde_dpc``,
clocked at 1.0 GHz, with nine SRAM macros. This document is the specification: it fixes
every format, rounding point and ordering rule, and the C reference model
follows it bit for bit. Port and register behaviour as seen from outside is collected in
the interface description.

The RTL is frozen at commit d82bb64, with one butterfly unit. A later change to it
needs a reason from a report, a review row or a failing test, and is recorded with
that reason in the run records.

Names
-----

=========================================  ==============================================
Item                                       Name
=========================================  ==============================================
Level, top module, sign-off configuration  ``varde_dpc``
Clocks                                     ``core_clk`` (1.0 GHz), ``ring_clk`` (at most 100 MHz)
Modes                                      ``func``, ``shift``
Resets                                     ``core_rst_n``, ``ring_rst_n`` (active low)
Sizing parameter                           ``BUTTERFLY_UNITS`` (1, legal 1 to 3)
=========================================  ==============================================

``ring_clk`` is asynchronous to ``core_clk``. ``ring_clk`` runs at a fixed frequency of
at most 100 MHz, at which the ring domain is timed. In ``shift`` mode both clocks run at
100 MHz with ``scan_en`` high.

Number formats
--------------

==============================  ======================  ================================
Quantity                        Format                  Range
==============================  ======================  ================================
Pixel count                     12-bit unsigned         0 to 4095
Mask weight                     8-bit unsigned          0 to 255
Pattern centre (cx, cy)         unsigned 8.4            raw 0 to 4095
Masked sum S                    34-bit unsigned         exact
First moments X, Y              41-bit unsigned         exact
Centred moments Sx, Sy          48-bit signed           exact
Centroid Cx, Cy                 signed 8.8              -32768 to 32767 raw
Tile point I, Q                 16-bit signed           -32768 to 32767
Twiddle                         Q1.15 signed            see the twiddle table
Filter value                    Q4.12 signed            -32768 to 32767 raw
Phase                           16-bit signed           -32768 to 32767
==============================  ======================  ================================

Two rounding operations are used throughout.

``rhe(v, n)`` is ``v / 2^n`` rounded to the nearest integer with ties to the even
integer. For ``n = 0`` it is ``v``.

``sat16(v)`` clamps ``v`` to the range -32768 to 32767.

Moment path
-----------

Pixel words
~~~~~~~~~~~

A pixel word carries 16 pixels. Pixel k of a word lies in ``pix_data[12k+11:12k]``. A
word is taken in every cycle in which ``pix_valid`` is high. ``pix_row_end`` and
``pix_pattern_end`` are read only together with ``pix_valid``.

A pattern opens with the first valid word taken while no pattern is open. Word i of the
pattern (i counts from 0) holds the pixels at column x = 16 (i mod 8) + k and row
y = i div 8. The pattern closes at the first of:

* a word with ``pix_pattern_end`` high, which is the pattern's last word;
* its word 1023, with or without the marker.

The next valid word then opens a new pattern, even in the following cycle. Words may
arrive with gaps of any length. A pattern of n words (1 to 1024) has a length error when
any of these holds:

* n is not 1024, or word 1023 has no end marker;
* some word i of the pattern has ``pix_row_end`` different from (i mod 8 = 7).

Settings, shadow and context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The acquisition enable, the centres cx and cy and a start flag are copied into shadow
registers in the cycle of each pattern's first word, and in every cycle in which no
pattern is open. At the close of a pattern the shadow is copied into a context that
travels with the pattern's sums through the centre correction, the divider and the tile
write. A pattern is therefore processed with the settings that were current when it
opened, even when the next pattern opens in the following cycle.

A pattern whose shadow enable is 0 is tracked only for its close. It reads no mask word,
produces no moment record and fills no tile point.

The start flag is set by every register write that changes the enable from 0 to 1. The
next pattern that opens with the enable set carries the flag in its shadow and context,
and the flag is then cleared. The tile writer restarts at point 0 of tile 0 when a record
carries the flag (see Tile filling).

The abort command (``CONTROL.abort``) is accepted only when the enable was 0 before the
write that carries it. It discards the open pattern, if any, without a record, clears its
word count and sums, and the shadow is reloaded in the following cycle because no pattern
is then open. A pattern that the detector left unfinished can therefore be cleared
without a core reset. Writing 0x2 to ``CONTROL`` while the enable is set clears the
enable, but the abort is refused and ``STATUS[8]`` is set. Writing 0x3 while the enable
is 0 aborts, sets the enable and sets the start flag.

Masked sums
~~~~~~~~~~~

The weight of pixel k of word i is byte k (bits 8k+7 to 8k) of mask word i. Mask word i
is held in bank i[9:8] at address i[7:0]. With m = pixel x weight for each pixel of the
pattern's words:

* S = sum of m
* X = sum of x m
* Y = sum of y m

These are exact for every pattern, also those that close early or late. The hardware
forms them through per-word sums M = sum of m_k and K = sum of k m_k, row accumulators
for M and 16 (i mod 8) M + K, and pattern accumulators for S, X and y times the row's M,
which gives the same integers.

Centre correction and centroid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With cx and cy the context's raw 8.4 centres:

* Sx = 16 X - cx S
* Sy = 16 Y - cy S

For S > 0 and a pattern of at least 16 words:

* q = floor((32 ``|Sx|`` + S) / (2 S)), which is round(16 Sx / S) in magnitude, with ties
  away from zero;
* Cx = q when Sx >= 0, else -q;
* Cx is clamped to -32768 to 32767, and the saturation flag is set when either axis is
  clamped.

Cy follows from Sy in the same way. Because ``|Sx|`` is at most 4095 S, q is at most 65,520
and needs 16 bits. Each axis has its own divider, which forms two quotient bits a cycle.

For S = 0, Cx = Cy = 0 and the zero-sum flag is set. A pattern of fewer than 16 words is
not divided: its record has Cx = Cy = 0 and passes a bypass of the same length, so every
pattern has the same latency and the dividers are always free when a pattern reaches
them.

Moment record
~~~~~~~~~~~~~

=================  ==========================================================
Bits               Field
=================  ==========================================================
mom_data[63:48]    Cx
mom_data[47:32]    Cy
mom_data[31:0]     S, saturated to 2^32 - 1
mom_flags[0]       zero sum (S = 0)
mom_flags[1]       centroid saturated (either axis clamped)
mom_flags[2]       length error
=================  ==========================================================

A pattern of fewer than 16 words also gets the zero-sum flag when its S is 0, so its
flags are 5. The saturation flag is always 0 on such a pattern, because it is not
divided.

The moment latency L is the number of cycles from the cycle in which a pattern's last
word is on the pins to the cycle in which its record is on ``mom_valid`` and
``mom_data``, with the output queue empty. L is the same for every pattern, at most 32.
The pipeline below gives L = 30.

Records enter a two-entry output queue whose head drives ``mom_valid``, ``mom_data`` and
``mom_flags`` from registers. A record leaves in each cycle with ``mom_valid`` and
``mom_ready`` high. ``mom_ready`` drives the queue's read pointer and the output register
load directly, so a record is never delivered twice. A record that arrives while the
queue holds two records, in a cycle in which none leaves, is dropped and counted in
``DROP_COUNT``. The moment path never stalls the pixel input.

Pipeline
~~~~~~~~

=====================================================  ======  =====
Stage                                                  Cycles  Total
=====================================================  ======  =====
input register                                         1       1
mask address register, bank read, bank register        3       4
bank select multiplexer, lane register                 1       5
lane multiply, 12 x 8 bits                             2       7
adder trees for M and K, groups of 4, pairs, word      3       10
row accumulate                                         1       11
y times row M, pattern accumulate                      2       13
centre correction, load and three nibble steps         5       18
divider set-up (numerators, divisor multiples)         1       19
divider load                                           1       20
divide, 16 quotient bits at 2 a cycle                  8       28
round, sign, saturate                                  1       29
output register                                        1       30
=====================================================  ======  =====

The centre correction multiplies S by one 4-bit digit of the centre in each of
three cycles and subtracts each product, shifted, from 16 X one cycle later.

Integrator
----------

Tile filling
~~~~~~~~~~~~

Every record of an enabled pattern is also a tile point, including records that the
moment queue drops. The point is Cx + iCy (I = Cx, Q = Cy). The records of a tile fill
its points in raster order: point p (0 to 1023) is scan position row p div 32, column
p mod 32 of the tile.

A record that carries the start flag discards any partly filled tile and becomes point 0
of the tile with sequence number 0. Each later tile has the next sequence number, modulo
64, also when it is dropped.

The point of a record is written, and a completed tile swaps, in the cycle in which the
record reaches the moment queue. The four tile banks form two pairs. One pair fills
while the other is processed. When the 1024th point of a tile is written:

* if no tile is being processed, the two pairs swap roles, the filled tile starts
  processing with the gains G and G2 copied from ``GAIN``, and filling goes on in the
  other pair;
* otherwise the filled tile is dropped, ``OVERRUN_COUNT`` is incremented, and the same
  pair fills again with the next tile.

A tile is being processed from the swap until its last phase record has left the phase
queue.

Transform
~~~~~~~~~

``FFT32`` is a 32-point radix-2 decimation-in-frequency transform with natural input
order and natural output order, computed in five stages. Each stage halves its outputs.
For stage s = 0 to 4, with h = 16 / 2^s, every pair of positions (b + j, b + j + h), with
b a multiple of 2h and j from 0 to h - 1, is replaced as follows (a and c are the
points at the two positions, d = a - c, n = j 2^s):

* position b + j: ``I = rhe(aI + cI, 1)``, ``Q = rhe(aQ + cQ, 1)``;
* position b + j + h, for n = 0 (the unit twiddle): ``I = sat16(rhe(dI, 1))``,
  ``Q = sat16(rhe(dQ, 1))``;
* position b + j + h, for n > 0:
  ``I = sat16(rhe(dI wr[n] - dQ wi[n], 16))``,
  ``Q = sat16(rhe(dI wi[n] + dQ wr[n], 16))``.

The products and sums are exact integers before rounding. After stage 4, output k is
the point at position bitrev5(k). The unit twiddle cannot be held in Q1.15, so it is
applied as an exact multiplication by one.

The twiddles are round(32768 cos(2 pi n / 32)) and round(-32768 sin(2 pi n / 32)):

===  ======  ======  ===  ======  ======
n    wr      wi      n    wr      wi
===  ======  ======  ===  ======  ======
1    32138   -6393   9    -6393   -32138
2    30274   -12540  10   -12540  -30274
3    27246   -18205  11   -18205  -27246
4    23170   -23170  12   -23170  -23170
5    18205   -27246  13   -27246  -18205
6    12540   -30274  14   -30274  -12540
7    6393    -32138  15   -32138  -6393
8    0       -32768
===  ======  ======  ===  ======  ======

The inverse transform is ``swap(FFT32(swap(x)))``, where ``swap`` exchanges I and Q of
every point. The inverse twiddle +i cannot be held in Q1.15 (it would be +32768), and
the swap avoids it.

Tile processing
~~~~~~~~~~~~~~~

With P[y][x] the tile's points (row y, column x):

1. forward rows: ``P[y][*] = FFT32(P[y][*])`` for every y;
2. forward columns and filter: ``P[*][u] = FFT32(P[*][u])`` for every u, and then every
   point is multiplied by its filter coefficient (below);
3. inverse columns and inverse gain: ``P[*][u] = swap(FFT32(swap(P[*][u])))`` for every
   u, and then every component is replaced by ``sat16(v 2^G2)``;
4. inverse rows: ``P[v][*] = swap(FFT32(swap(P[v][*])))`` for every v;
5. the phase of scan position (y, x) is the I component of P[y][x].

The engine runs the passes in that order. The filter is applied as each forward column
job writes back and the inverse gain as each inverse column job writes back, so each
pass reads and writes the tile once.

Filter
~~~~~~

For a frequency index u (0 to 31) the magnitude is ``|k|`` = min(u, 32 - u) (0 to 16) and
the sign is +1 for u = 1 to 15, -1 for u = 17 to 31, and 0 for u = 0 and u = 16. Bin 16
is its own mirror and takes the sign 0 on either axis.

For the point at column index u (kx) and row index v (ky), with a = min(``|kx|``, ``|ky|``) and
b = max(``|kx|``, ``|ky|``), the filter word is read at address b (b + 1) / 2 + a (0 to 152).
The word holds two Q4.12 values. When ``|kx| <= |ky|``, hx = word[15:0] and hy = word[31:16];
otherwise hx = word[31:16] and hy = word[15:0].

The coefficient is c = -(sy hy + i sx hx), so cI = -sy hy and cQ = -sx hx (exact, up to
17 bits). With Ge = min(G, 12) the filtered point is

* ``I = sat16(rhe(pI cI - pQ cQ, 12 - Ge))``
* ``Q = sat16(rhe(pI cQ + pQ cI, 12 - Ge))``

The forward transform halves ten times, so a smooth phase object leaves little signal
in the spectrum. G restores part of that scale before the inverse transform, and G2
restores the rest between the inverse column and row passes, because one gain alone
saturates the filtered spectrum before the scale is back. The accuracy figures are in
the section on phase accuracy.

Phase record
~~~~~~~~~~~~

====================  ====================================
Bits                  Field
====================  ====================================
phase_data[31:16]     phase
phase_data[15:10]     tile sequence number (modulo 64)
phase_data[9:5]       row y in the tile
phase_data[4:0]       column x in the tile
====================  ====================================

Phase records leave in raster order (row 0 column 0 first) through a two-entry queue
whose head drives ``phase_valid`` and ``phase_data`` from registers. ``phase_ready``
drives the queue directly as for the moment output. The engine stalls while the queue
is full, so no phase record is lost.

The tile time is counted from the swap that starts processing to the cycle in which the
tile's last phase record leaves, with ``phase_ready`` high throughout. Its goal is
12,000 cycles. A tile's acquisition takes at least 1,024 x 1,024 cycles. The testbench
measures it from outside, from the cycle in which the tile's last moment record is on
``mom_valid`` to the cycle in which its last phase record is taken, which is one cycle
shorter than the tile time.

Control ring
------------

The block is one node of an 8-bit daisy-chained ring on ``ring_clk``. A byte taken from
``ring_in_valid`` and ``ring_in_data`` at a rising edge of ``ring_clk`` is driven on
``ring_out_valid`` and ``ring_out_data`` from the 16th rising edge after it, so it leaves
17 cycles after it was presented, changed only where this node answers a frame. The
ring's timing therefore never depends on the core.

Frames
~~~~~~

``ring_in_valid`` is high for every byte of a frame and low for at least one cycle
between frames. A frame is eight bytes:

====  ================================================================
Byte  Content
====  ================================================================
0     node address (``0x3C`` for this node)
1     command: bit 0 is 1 for a write, 0 for a read; other bits are 0
2     register address
3     data bits 7:0
4     data bits 15:8
5     data bits 23:16
6     data bits 31:24
7     status, sent as 0; bit 0 acknowledge, bit 1 error
====  ================================================================

A frame starts with the first valid byte after a low ``ring_in_valid``. When byte 0
matches the node address, the node answers the frame in place:

* a read replaces bytes 3 to 6 with the register's value;
* a write passes bytes 3 to 6 unchanged and is carried out once byte 6 has been taken;
* byte 7 is replaced with the acknowledge bit set, and the error bit set when the core
  is in reset, when the register address is not mapped, or when the core's answer did
  not arrive in time. A read with the error bit set returns zero data.

Frames addressed elsewhere pass unchanged. ``ring_in_valid`` low before byte 7 aborts
the frame: a write whose byte 6 was not taken is not carried out. Bytes after byte 7 of
a frame pass unchanged and are not read.

The node reaches the core's registers through one request and one response channel.
Each holds its data stable and passes a toggle through a two-flop synchronizer. The
answer reaches the node within the delay line's 16 cycles for ring_clk at a fixed
frequency of at most 100 MHz, at which the ring domain is timed.

Registers
~~~~~~~~~

All registers are 32 bits in the core_clk domain. Unlisted bits read 0.

=======  ==============  ======  ==========================================================
Address  Name            Access  Fields
=======  ==============  ======  ==========================================================
0x00     ID              R       ``0x56445043``
0x01     CONTROL         RW      [0] enable; [1] abort (write 1, reads 0)
0x02     CENTRE          RW      [11:0] cx; [27:16] cy (unsigned 8.4)
0x03     GAIN            RW      [3:0] G (values above 12 act as 12); [7:4] G2
0x04     STATUS          R/W1C   [0] mask writable; [1] filter writable; [2] pattern open;
                                 [3] moment path busy; [4] tile processing;
                                 [8] write refused (sticky, write 1 to clear)
0x05     MASK_ADDR       RW      [9:0] mask word index
0x06     MASK_DATA       W       32-bit part of a mask word
0x07     FILTER_ADDR     RW      [7:0] filter word address
0x08     FILTER_DATA     W       filter word
0x09     DROP_COUNT      R       [15:0] moment records dropped, saturating
0x0A     OVERRUN_COUNT   R       [15:0] tiles dropped, saturating
=======  ==============  ======  ==========================================================

Write-only registers read 0. A write to a read-only register is ignored.

Table writes
~~~~~~~~~~~~

A mask word is assembled from four writes to ``MASK_DATA``: part j holds bits 32j + 31
to 32j. The fourth part writes the word at ``MASK_ADDR`` and increments ``MASK_ADDR``
(modulo 1024). A write to ``MASK_ADDR`` clears the part count and discards a partial
word. ``FILTER_DATA`` writes the word at ``FILTER_ADDR`` and increments it (modulo 256).

A mask write is accepted only while the enable is 0 and the moment path is not busy
(``STATUS[0]``). The moment path is busy while a pattern with its shadow enable set is
open or still in the pipeline. A filter write is accepted only while no tile is being
processed (``STATUS[1]``). A write at another time is discarded, advances neither the
part count nor the address, and sets ``STATUS[8]``. An abort while the enable is set is
refused in the same way. A table therefore never changes under a pattern or a tile that
reads it.

Clocks, resets and test
-----------------------

Each reset pin passes a two-flop synchronizer in its own domain and then resets the
control registers synchronously. Data registers are not reset and are qualified by
valid bits. Counting as edge 1 the first rising edge of a domain's clock that samples
the pin at its new level, the domain's logic is in reset from edge 3 after the pin
falls up to and including edge 2 after it rises. Inputs sampled at those edges are
ignored, and the domain's valid outputs are low from edge 3 after the fall until the
first new output after the rise. The first input accepted after a reset is the one
sampled at edge 3 after the rise.

Each reset is also synchronized into the other domain, where it clears that domain's
side of the two ring channels. A reset of one domain therefore leaves the other running:

* during a core reset the ring node forwards bytes, and a frame addressed to it gets the
  error bit;
* during a ring reset the node passes no bytes, the core keeps its registers and goes on
  processing, and after the reset the node parses no frame until it has seen
  ``ring_in_valid`` low.

Each reset must be held low for at least 8 ring_clk cycles (80 ns at 100 MHz). Register
contents after a reset are listed in the interface description. Table contents survive
a reset but not a scan shift, after which both tables must be reloaded.

Every flop is scanned, in eight chains that are stitched after placement and ordered
along the clock tree. Chains 0 to 6 hold the core_clk flops and chain 7 the ring_clk
flops. The SRAM chip enables are
forced low while ``scan_en`` is high. Clock gates are ICG cells whose test enable is
``scan_en``.

Size
----

The plan's estimate of 45,500 synthesized cells was set before the RTL existed. The
first full synthesis measured twice that, and the sizing parameter was set from the
measured figures:

=====================================  ==========  ==========  ==========
Unit, synthesized alone                Plan        1 unit      2 units
=====================================  ==========  ==========  ==========
integrator (line store, butterflies,   23,000      34,366      40,221
filter, control)
moment path, mapped without a          20,500      32,492      32,492
delay target
whole block                            45,500      66,173      96,856
=====================================  ==========  ==========  ==========

The integrator's line store takes about 17,000 cells against the plan's 10,000,
because ASAP7 has no multiplexer cell and every 2:1 select maps to an AND-OR pair, and
the filter multiply (about 5,300 cells) was not in the plan's table. One butterfly unit
comes nearest to the planned 51,000 placed cells, and its tile takes 10,994 cycles
measured from outside, so a tile time of 10,995 cycles, against the goal of 12,000 (in
the integrator's unit test two units take 5,877 and three 5,249), so
``BUTTERFLY_UNITS`` is 1. The whole-block figure for two units comes
from the first synthesis of the unpipelined RTL. The unit figures were taken with
ABC's speed script, which has no delay target, and the whole-block figure for one unit
with the flow's 650 ps delay target, which maps the same RTL to fewer cells (73,197
without it).

Floorplan
---------

The outline was sized from the synthesized standard-cell area of run P6 and the
macros' LEF area at a starting utilization of 56%, with a 3:2 aspect ratio, and was
fixed at RTL freeze (``CORE_SIZE`` in the Makefile):

=========================  ====================
Item                       Value
=========================  ====================
standard cells             9,421 um2
macros (LEF outlines)      8,778 um2
core                       220.32 x 146.88 um (32,361 um2)
die                        224.64 x 151.20 um (33,966 um2)
starting utilization       56.2%
=========================  ====================

The four mask banks stand along the north edge of the west half as two mirrored pairs.
Each pair faces a shared channel of 12 um that holds both banks' output registers, so
the read data is registered beside the banks before it fans out to the lanes. The four
tile banks stand along the south edge of the east half as two mirrored pairs around
channels of 13.32 um, below the butterfly unit and line store that read them. They
stand 24 nm above the core's edge: flipped in y (R180 and MX), their M4 pins would
otherwise lie half a pitch off the M4 tracks (run P10 in the run records). The filter
bank sits at the north-east corner. The corridor between the two macro rows is 35.9 um,
so the west and east logic regions join. The lanes fill the south-west in lane order
from south to north, with the pixel pins beside them in the same order. The moment and
phase queues sit at the east edge beside their pins.

==========  ==================================================================
Edge        Pins
==========  ==================================================================
west        ``pix_*``, pixel lane k in order from south to north
east        ``mom_*``, ``phase_*``
north       ``ring_clk``, ``ring_in_*``, ``ring_out_*``
south       ``core_clk``, ``core_rst_n``, ``ring_rst_n``, ``scan_en``,
            ``scan_in``, ``scan_out``
==========  ==================================================================

Signals route on M2 to M7, and M1 is reached only by vias at the cell pins. The power grid has M1 and M2 rails, M5 and M6 straps over
the core and the macros, which reach the macros' M4 supply pins, and M8 and M9
straps. The M9 straps are the block's supply pins.

Clocking and timing budgets
---------------------------

Each clock has one tree from its pin. Clock gates sit at the heads of the gated
groups (lanes, trees, bank output registers, dividers, line store), with ``scan_en``
as their test enable. Setup is met at SS (0.63 V, 100 C) with a 5% derate on cells
and nets, 10% on the typical-only SRAM views, and 30 ps of uncertainty; hold at SS and
FF with 8 ps. A core_clk stage therefore has about 790 ps (RVT flops) to 820 ps (LVT
flops) for logic and wire. The SRAMs' clock-to-output of 240 ps with their derate is
spent in the register beside each bank, and every SRAM input is driven from a register
through at most one multiplexer. The SRAMs need 50 ps of hold on every input, so their
clock pins are taken from the register tree early enough to give at least 45 ps of
advance at FF.

===========================  ==============  ==========================================
Interface                    Budget outside  Reference
===========================  ==============  ==========================================
pixel input                  400 ps          mean clock arrival at the block's registers
moment and phase outputs     550 ps          same
ready inputs                 550 ps          same
ring input and output        4.5 ns          mean ring_clk arrival
crossings and reset pins     1.0 ns          bounded delay, no hold check
===========================  ==============  ==========================================

Every data input is captured in a register with no logic ahead of it, and every output
is driven from a register. The ready inputs drive their queues' read pointers and
output register loads directly, so the queues sit beside their pins.

Clock tree budget
~~~~~~~~~~~~~~~~~

The tree's skew and insertion delay are budgeted from the stage, the 5% derate and the
flops' own figures. Registers that shift into each other with no logic between them
(the line store's transfer words) must share a leaf.

For two registers whose clock paths part at a common point, U is the clock latency
below that point and S the difference of their two latencies. The derate applies to U
and to the data path, and the common part is credited back, so the tree costs a path
1.05 S + 0.10 U on setup and on hold. The flop figures are those of SDFHx1 (LVT), the
scan flop of every register, in the kit's Liberty files, at 30 ps of clock slew at SS
and 20 ps at FF, with 20 ps of data slew for the setup time and 10 ps for the hold
times:

=================================  ========  ========
Figure                             SS        FF
=================================  ========  ========
clock to QN, 1 fF load             60.9 ps   30.9 ps
clock to QN, 2 fF load             69.2 ps   n/a
setup time (D)                     23.5 ps   n/a
hold time (worst of D and SI)      11.3 ps   6.8 ps
=================================  ========  ========

Setup at SS leaves 1000 - 30 - 1.05 x 69.2 - 23.5 = 873.8 ps, and the 820 ps kept for
logic and wire leave 53.8 ps for the tree: 1.05 S + 0.10 U <= 53.8 ps.

Hold between registers with no logic between them leaves 0.95 x 30.9 - 6.8 - 8 =
14.6 ps at FF (0.95 x 60.9 - 11.3 - 8 = 38.6 ps at SS): 1.05 S + 0.10 U <= 14.6 ps.
Registers on one leaf part at the leaf buffer's output, where U is only the leaf
wire (at most 15 ps at FF on the placement estimate of run K2), which leaves 12 ps
for S, so such registers must share a leaf. Every other path that misses this figure
is given hold cells.

Two registers of the tree may part at its root, so U can be as large as the insertion
delay L. The insertion budget is 300 ps at SS, about 33 ps a stage with its wire for
the nine stages from the pin to an ungated register or to a register behind a clock
gate (pin buffer, root, three branch levels, the branch leaf, the clock gate or ungated
leaf buffer, and up to two levels below it). It takes 30 ps of the 53.8 ps, which
leaves (53.8 - 30) / 1.05 = 22 ps of skew. The project's clock check holds core_clk
and ring_clk to 22 ps of skew and 300 ps of mean insertion delay at SS and at FF,
where the tree's delays are about 60% of those at SS.

Scan
----

Every flop is a scan flop, in seven core_clk chains of 1,802 or 1,803 flops and one
ring_clk chain of 291 flops in the current placement (P11, as counted by the scan shift
simulation of run Q11). The chains are stitched by location after global placement, so
that detailed placement sees their wires, and are ordered again after the clock tree,
before global routing. The second order walks each tree depth first, so the flops of one
leaf net follow each other and neighbouring leaves share the deepest branch the tree
allows. A scan link whose capture clock arrives later than its launch clock loses that
skew from its hold slack, counting the 5% derate on both clock paths below their common
pin. On the tree's estimate a link inside one leaf has about 47 ps of hold slack at SS
and 18 ps at FF, so the walk takes the nearest next branch unless the link into it would
have more than 30 ps of such skew at SS or 5 ps at FF; every ps beyond those limits
costs it as much as 10 um of wire. That leaves 17 ps at SS and 13 ps at FF, which is
about the change of the clock estimate from one global route to the next. No chain ends
on a synchronizer's first stage, whose second stage follows it directly. ASAP7's scan
flop has only an inverted output, so every link inverts.

Test cases
----------

Each case in ``tests/cases`` is written by the case generator and its expected
outputs by the reference model (``make -C model cases``). A case NAME has four files.

``NAME.cfg`` lists the set-up applied through the ring before the pixel stream, one
item a line. ``write AA DDDDDDDD`` writes register AA with data DDDDDDDD (hex).
``mask FILE`` loads ``FILE.mask`` with ``MASK_ADDR = 0`` and 4096 ``MASK_DATA`` writes,
part 0 first. ``filter FILE`` loads ``FILE.filter`` with ``FILTER_ADDR = 0`` and 256
``FILTER_DATA`` writes. Lines starting with ``#`` are comments. A ``.mask`` file holds
1024 lines of 32 hex digits (mask word i on line i, most significant digit first) and a
``.filter`` file 256 lines of 8 hex digits.

``NAME.pat`` holds the pixel stream, one burst a line, as decimal fields:

====  =========  ==============================================================
Pos   Field      Meaning
====  =========  ==============================================================
1     gap        idle cycles before the burst
2     words      valid words driven back to back
3     end_at     index j of the word with ``pix_pattern_end``, or -1 for none
4     row_ok     1: ``pix_row_end`` on every word with j mod 8 = 7, 0: on none
5, 6  ux, uy     disc centre in 1/16 pixel
7     radius     disc radius in pixels
8     level      count inside the disc
9     noise      mask applied to the noise value
10    seed       noise seed
====  =========  ==============================================================

Pixel k of burst word j lies at x = 16 (j mod 8) + k and y = (j div 8) mod 128. With
dx = 16x - ux and dy = 16y - uy, it is inside when ``dx^2 + dy^2 <= (16 radius)^2``, and its
count is ``min(4095, (inside ? level : 0) + (mix32(seed ^ (16j + k)) & noise))``.
``mix32`` works on unsigned 32-bit values: ``a ^= a >> 16``, ``a *= 0x7feb352d``,
``a ^= a >> 15``, ``a *= 0x846ca68b``, ``a ^= a >> 16``. The design closes patterns by its own rules, not at
burst boundaries.

``NAME.mom`` holds the moment records in order as ``CCCC YYYY SSSSSSSS F`` (hex Cx,
Cy, saturated S and ``mom_flags``), and ``NAME.phase`` holds the phase records in order
as 8 hex digits of ``phase_data``.

The model processes each tile as soon as it is complete and models neither overrun
nor moment queue drops. Every case therefore leaves at least 12,000 cycles between
tile completions, and its outputs hold only while ``mom_ready`` keeps the moment
queue from filling.

Phase accuracy
--------------

The workload tile follows a smooth phase object with centroid shifts of up to about
1.6 pixels. Its phase is compared with an ideal floating-point integration of the same
centroids, which uses the exact filter and the same scale (``make -C model accuracy``):

===  ===  ============  ==========================  ===========
G    G2   Phase range   RMS error (% of range)      Saturation
===  ===  ============  ==========================  ===========
5    0    157           0.29                        none
6    0    315           1.32                        yes
5    5    5,034         0.16                        none
5    6    10,069        5.95                        yes
===  ===  ============  ==========================  ===========

G alone saturates the filtered spectrum above 5, where the phase keeps only about 157
counts of range. The workload therefore uses G = 5 and G2 = 5, the largest gains that
do not saturate. The reference's error includes the Q4.12 quantization of the filter
table.
