Varde-DPC interface
===================

``varde_dpc`` takes a stream of detector pixel words on its west edge and delivers one
moment record per enabled pattern and one phase record per scan position of each
processed tile on its east edge. It is configured through one node of an 8-bit register
ring on its north edge. This document gives what is seen at each port and register. The
arithmetic and the record fields are defined in the Varde-DPC specification, which this
document cites by section.

Ports
-----

Each budget is the input or output delay outside the block, taken against the port's
clock. Budgets apply in functional mode unless stated.

===================  ===  =====  =========  =====  =======  ========================================
Port                 Dir  Width  Clock      Edge   Budget   Function
===================  ===  =====  =========  =====  =======  ========================================
``core_clk``         in   1      ..         south  ..       1.0 GHz
``ring_clk``         in   1      ..         north  ..       at most 100 MHz, asynchronous to ``core_clk``
``core_rst_n``       in   1      async      south  ..       core reset, active low
``ring_rst_n``       in   1      async      south  ..       ring reset, active low
``scan_en``          in   1      ..         south  ..       low in functional mode, high in shift
``scan_in``          in   8      see below  south  3.0 ns   chain inputs, shift mode only
``scan_out``         out  8      see below  south  3.0 ns   chain outputs, shift mode only
``pix_valid``        in   1      core_clk   west   400 ps   pixel word present
``pix_data``         in   192    core_clk   west   400 ps   16 pixels of 12 bits
``pix_row_end``      in   1      core_clk   west   400 ps   last word of a pixel row
``pix_pattern_end``  in   1      core_clk   west   400 ps   last word of a pattern
``mom_valid``        out  1      core_clk   east   550 ps   moment record present
``mom_data``         out  64     core_clk   east   550 ps   Cx, Cy, S
``mom_flags``        out  3      core_clk   east   550 ps   record flags
``mom_ready``        in   1      core_clk   east   550 ps   moment record taken
``phase_valid``      out  1      core_clk   east   550 ps   phase record present
``phase_data``       out  32     core_clk   east   550 ps   phase and position
``phase_ready``      in   1      core_clk   east   550 ps   phase record taken
``ring_in_valid``    in   1      ring_clk   north  4.5 ns   ring byte present
``ring_in_data``     in   8      ring_clk   north  4.5 ns   ring byte
``ring_out_valid``   out  1      ring_clk   north  4.5 ns   ring byte present
``ring_out_data``    out  8      ring_clk   north  4.5 ns   ring byte
===================  ===  =====  =========  =====  =======  ========================================

``ring_clk`` runs at a fixed frequency of at most 100 MHz, at which the ring domain is
timed. The reset pins are asynchronous. Each passes a two-flop synchronizer in both clock
domains, and its timing is given under Resets. In shift mode ``scan_in[0]`` to
``scan_in[6]`` and ``scan_out[0]`` to ``scan_out[6]`` are timed to ``core_clk`` and
``scan_in[7]`` and ``scan_out[7]`` to ``ring_clk``.

Every input is sampled on the rising edge of its clock, and every output is driven from
a register. The ready inputs are the exception among the inputs. ``mom_ready`` and
``phase_ready`` act in the cycle in which they are high, without a register.

Pixel input
~~~~~~~~~~~

The pixel input is a valid-only stream with no ready signal, and the block never stalls
it. A word is taken in every ``core_clk`` cycle in which ``pix_valid`` is high, and
``pix_data``, ``pix_row_end`` and ``pix_pattern_end`` are ignored while it is low. Words
may arrive with gaps of any length, and a new pattern may start in the cycle after the
last word of the previous one. Pixel order, pattern opening and closing and the length
error are defined in the specification, section Pixel words.

Record outputs
~~~~~~~~~~~~~~

Both record outputs use a valid/ready handshake. A record is transferred in each cycle
in which valid and ready are both high. While valid is high and ready is low, valid and
the data stay unchanged, so a record is never lost or delivered twice at the port.
Ready may be high while valid is low, and it may change in every cycle.

Moment output
-------------

A moment record is produced for every pattern that opened with the enable set. Patterns
that opened with the enable clear produce nothing.

=================  ==========================================
Bits               Field
=================  ==========================================
mom_data[63:48]    Cx, signed 8.8
mom_data[47:32]    Cy, signed 8.8
mom_data[31:0]     S, saturated to 2^32 - 1
mom_flags[0]       zero sum
mom_flags[1]       centroid saturated
mom_flags[2]       length error
=================  ==========================================

The rounding, the clamp and the S = 0 rule are defined in the specification, section
Centre correction and centroid. The flags take the following values.

=====================================================  ============  ===========
Pattern                                                Cx, Cy        mom_flags
=====================================================  ============  ===========
1024 words, markers correct, S > 0                     divided       0 or 2
1024 words, markers correct, S = 0                     0, 0          1
16 to 1024 words with a length error, S > 0            divided       4 or 6
16 to 1024 words with a length error, S = 0            0, 0          5
1 to 15 words, S > 0                                   0, 0          4
1 to 15 words, S = 0                                   0, 0          5
=====================================================  ============  ===========

A pattern of 1 to 15 words is not divided, so its saturation flag is always 0, and its
zero-sum flag is set when its S is 0.

Latency
~~~~~~~

With the output queue empty, the record of a pattern whose last word is on the pins in
cycle c is on ``mom_valid`` and ``mom_data`` in cycle c + L. L is the same for every
pattern, including short patterns and patterns with a length error. Its value follows
from the specification, section Pipeline, and must not exceed 32 cycles. The testbench
measures it on every record.

Queue and drops
~~~~~~~~~~~~~~~

Records pass a two-entry queue whose head drives the outputs. Records leave in pattern
order. A record reaches the queue in cycle c + L - 1, and in that cycle:

* when the queue is empty, the record is on the outputs in the next cycle;
* when the queue holds one record, the new record is kept behind it;
* when the queue holds two records and ``mom_ready`` is high, the head leaves and the new
  record is kept;
* when the queue holds two records and ``mom_ready`` is low, the new record is dropped
  and ``DROP_COUNT`` is incremented.

A dropped record is still a tile point (see Tiles against processing). The moment output
never stalls the pixel input or the integrator.

Phase output
------------

A processed tile gives 1,024 phase records.

=================  ==========================================
Bits               Field
=================  ==========================================
phase_data[31:16]  phase, 16-bit signed
phase_data[15:10]  tile sequence number, modulo 64
phase_data[9:5]    row y in the tile
phase_data[4:0]    column x in the tile
=================  ==========================================

The records of a tile leave in raster order, row 0 column 0 first, and the tiles leave
in the order in which they started processing. The phase arithmetic is defined in the
specification, section Tile processing.

The phase records pass a two-entry queue like the moment records. When the queue is
full, the integrator stalls until a record leaves, so no phase record is ever dropped.
Back-pressure on ``phase_ready`` lengthens the tile time and therefore the time during
which a tile is being processed, which can cause later tiles to be dropped (see Tiles
against processing).

Control ring
------------

The node sits on an 8-bit ring clocked by ``ring_clk``. Every byte taken from
``ring_in_valid`` and ``ring_in_data`` appears on ``ring_out_valid`` and
``ring_out_data`` exactly 16 ``ring_clk`` cycles later. A frame addressed to this node
is answered in place by changing some of its bytes as they pass. All other bytes pass
unchanged, so the ring timing never depends on the core.

Frames
~~~~~~

A frame is a run of bytes with ``ring_in_valid`` high, and frames are separated by at
least one cycle with ``ring_in_valid`` low.

====  ==========================================================
Byte  Content
====  ==========================================================
0     node address, ``0x3C`` for this node
1     command, bit 0 set for a write, bits 7 to 1 zero
2     register address
3     data bits 7:0
4     data bits 15:8
5     data bits 23:16
6     data bits 31:24
7     status, sent as 0
====  ==========================================================

The node reads only bit 0 of the command byte. In a frame addressed to it, the node
changes these bytes:

* a read replaces bytes 3 to 6 with the register value;
* a write passes bytes 3 to 6 unchanged and is carried out once byte 6 has been taken;
* byte 7 is replaced with bit 0 (acknowledge) set and bit 1 (error) set or clear.

The error bit is set when the register address is not mapped (``0x0B`` to ``0xFF``),
when the core is in reset (see Ring access against a core reset), and when the answer is
late. A read with the error bit set returns zero in bytes 3 to 6. A write with the error
bit set to an unmapped address changes nothing. After any other error, a write may or
may not have been carried out.

Bytes that follow byte 7 while ``ring_in_valid`` stays high pass unchanged and are not
read. After a ring reset, the node parses no frame until it has taken one byte with
``ring_in_valid`` low.

Frames cut short
~~~~~~~~~~~~~~~~

A frame is cut short when ``ring_in_valid`` falls before its byte 7, and no status byte
is then sent. The outcome depends on the number of bytes taken, counting byte 0.

===========  ===========================================  ==================================
Bytes taken  Read                                         Write
===========  ===========================================  ==================================
1 to 3       passes unchanged, nothing read               passes unchanged, not carried out
4 to 6       the data bytes that pass are replaced by 0   passes unchanged, not carried out
7            data bytes answered as in a whole frame      carried out
===========  ===========================================  ==================================

Answer timing
~~~~~~~~~~~~~

Requests are carried out one at a time, in the order of their frames. The request leaves
the node at the ``ring_clk`` edge after byte 6 has been taken. Byte 3 appears on
``ring_out_data`` at the 13th edge after the edge that took byte 6, and the answer must
have reached the node by the edge before. A late answer gives the error bit. The register
value returned by a read is the one held when the core takes the request, which happens
between those two edges. For ``ring_clk`` at a fixed frequency of at most 100 MHz, at
which the ring domain is timed, the answer is in time, and it is back before the next
frame can issue its request.

The node keeps two answer slots, used by alternate frames addressed to it, because a
second frame can enter the delay line before the first has left it. A frame addressed to
this node therefore reuses the slot of the second-last frame addressed to it. Byte 0 of
such a frame must be taken at least 12 cycles after byte 0 of that earlier frame.
Otherwise the answers placed in both frames are undefined. Only frames cut short can be
that close, because two whole frames with their gaps take at least 18 cycles. A ring
reset clears both slots, so frames taken before it do not count.

Registers
---------

All registers are 32 bits wide in the ``core_clk`` domain, and unlisted bits read 0.
Every register is returned to the value below by a core reset. A ring reset changes no
register.

=======  ==============  ======  ============  =================================================
Address  Name            Access  Reset         Fields
=======  ==============  ======  ============  =================================================
0x00     ID              R       0x56445043    constant
0x01     CONTROL         RW      0x00000000    [0] enable; [1] abort (write 1, reads 0)
0x02     CENTRE          RW      0x00000000    [11:0] cx; [27:16] cy, unsigned 8.4
0x03     GAIN            RW      0x00000000    [3:0] G; [7:4] G2
0x04     STATUS          R/W1C   0x00000003    [0] mask writable; [1] filter writable;
                                               [2] pattern open; [3] moment path busy;
                                               [4] tile processing; [8] write refused
0x05     MASK_ADDR       RW      0x00000000    [9:0] mask word index
0x06     MASK_DATA       W       ..            32-bit part of a mask word, reads 0
0x07     FILTER_ADDR     RW      0x00000000    [7:0] filter word address
0x08     FILTER_DATA     W       ..            filter word, reads 0
0x09     DROP_COUNT      R       0x00000000    [15:0] moment records dropped
0x0A     OVERRUN_COUNT   R       0x00000000    [15:0] tiles dropped
=======  ==============  ======  ============  =================================================

STATUS reads 0x00000003 after a core reset until the first pattern opens. The mask part count and the
start flag are not visible and are reset to 0. A write to a read-only register is ignored
without an error. Only bit 8 of a STATUS write has an effect, and a 1 there clears the
write-refused bit. G and G2 read back as written. G values above 12 act as 12 when a tile
starts processing (see the specification, section Filter). ``DROP_COUNT`` and
``OVERRUN_COUNT`` saturate at 0xFFFF and are cleared only by a core reset.

Writes to ``MASK_ADDR`` and ``FILTER_ADDR`` are always accepted. A write to ``MASK_ADDR``
also clears the part count and discards a partial mask word. The fourth accepted
``MASK_DATA`` write writes the word and increments ``MASK_ADDR`` modulo 1024, and each
accepted ``FILTER_DATA`` write writes the word and increments ``FILTER_ADDR`` modulo 256.
The word layout is given in the specification, section Table writes.

CONTROL writes
~~~~~~~~~~~~~~

The outcome of a CONTROL write depends on the enable before the write.

==============  ==========  ======================================================
Enable before   Data [1:0]  Outcome
==============  ==========  ======================================================
0               00          none
0               01          enable set, start flag set
0               10          abort
0               11          abort, enable set, start flag set
1               00          enable cleared
1               01          none
1               10          enable cleared, abort refused, write-refused bit set
1               11          abort refused, write-refused bit set
==============  ==========  ======================================================

The abort discards the open pattern, if any, without a record, together with a pixel
word taken in the cycle in which the abort acts. It should therefore be written while
the detector is not sending. The start flag stays set until a pattern opens with the
enable set, and that pattern carries it.

Requests that meet
------------------

Table writes against reads in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``MASK_DATA`` write is accepted only while the enable is clear and the moment path is
not busy (STATUS[0]). The moment path is busy (STATUS[3]) from the first word of a pattern
that opened with the enable set until its record has left the divider stage. A
``FILTER_DATA`` write is accepted only while no tile is being processed (STATUS[1]). A
data write at any other time is refused: it writes nothing, advances neither the part
count nor the address, and sets STATUS[8]. A table therefore never changes under a pattern
or a tile that reads it.

A ``FILTER_DATA`` write taken in the cycle in which a tile completes is accepted, and the
word reaches the table well before the filter pass of that tile reads it. An enable and a
``MASK_DATA`` write cannot meet, because the ring carries out one request at a time.

Settings against opening patterns
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pattern is processed with the enable, centres and start flag that are current in the
cycle after its first word is on the pins, and a change during the pattern acts on later
patterns only. Because the ring is asynchronous to ``core_clk``, a write that lands while
a pattern opens acts on that pattern or on the next one, and the order is free. Either
way the pattern is processed entirely with the old or entirely with the new settings.

Clearing the enable during an enabled pattern lets that pattern finish with a record and
a tile point. Setting the enable during a pattern that opened disabled leaves that
pattern without a record, and the first pattern that opens afterwards carries the start
flag. ``GAIN`` is copied when a tile starts processing, and a write that lands in that
cycle acts on that tile or on the next one.

Start flag and tile filling
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record that carries the start flag becomes point 0 of the tile with sequence
number 0, and any partly filled tile is discarded without a count. A tile that is being
processed when the flag arrives is not affected and its phase records keep its own
sequence number.

Tiles against processing
~~~~~~~~~~~~~~~~~~~~~~~~

Every record of an enabled pattern is a tile point, also when the moment queue drops it.
A tile is being processed (STATUS[4]) from the cycle after the swap that starts it up to
and including the cycle in which its last phase record leaves. When a tile completes in
that time, including that last cycle, it is dropped, ``OVERRUN_COUNT`` is incremented,
and the same pair fills again. The sequence number still advances for a dropped tile, so
a gap in the sequence numbers of the phase records shows the drop.

Patterns closing early or late
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A pattern closes at its end marker or at its word 1023, whichever comes first. An early
marker gives a short pattern with the length error. A marker later than word 1023 splits
the input: the first 1,024 words close as one pattern with the length error, and the
words after them form new patterns by the rules of the specification, section Pixel
words. Each of these patterns gives a record and a tile point, so every later tile
point moves by one scan position for each extra pattern until the next start flag.

Ring access against a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The core reset is also synchronized into ``ring_clk``, and its window there is counted in
``ring_clk`` edges as given under Resets. A frame addressed to this node gets the error
bit and, for a read, zero data in two cases:

* the ``ring_clk`` window includes any edge from the one after byte 6 is taken to the
  one before byte 3 leaves, even when the answer had already arrived;
* the core is in its own reset window when the request arrives.

The frame whose byte 6 is taken at ``ring_clk`` edge 2 after ``core_rst_n`` rises is the
first one answered normally, provided ``core_clk`` runs at least as fast as ``ring_clk``.
During the whole core reset the node keeps forwarding bytes.

Ring reset in mid-frame
~~~~~~~~~~~~~~~~~~~~~~~

During its window the ring reset empties the delay line, so no byte leaves the node and
``ring_out_valid`` is low. The bytes in the line are lost. When a frame is still arriving
as the window ends, its remaining bytes pass unchanged and are not parsed, because a
frame is recognised only after a byte with ``ring_in_valid`` low has been taken. A write whose byte 6 was taken just before the
window starts may or may not be carried out. A read in flight gives no answer. The core
keeps its registers and goes on processing.

Resets
------

Counting as edge 1 the first rising edge of a domain's clock that samples the pin at its
new level, a domain is in reset from edge 3 after its pin falls up to and including
edge 2 after the pin rises. Inputs sampled at those edges are ignored, and the first
input accepted is the one sampled at edge 3 after the rise. A ring frame needs one
accepted byte with ``ring_in_valid`` low before it, so the first frame parsed after a
ring reset starts at edge 4 or later.

Each reset must be held low for at least 8 ``ring_clk`` cycles (80 ns at 100 MHz). The
two resets may be applied together or each alone. A reset may be asserted again at any
time after it rises, each time for at least the minimum length.

=================  ===============================================  =================================================
Reset              Own domain                                       Other domain
=================  ===============================================  =================================================
``core_rst_n``     registers to reset values, open pattern,         ring keeps forwarding, frames addressed to this
                   pipeline and both queues emptied, tile           node get the error bit, ring side of the request
                   processing abandoned, filling restarts at        and response channels cleared
                   point 0 of sequence 0
``ring_rst_n``     delay line, answer slots and ring output         core keeps its registers and goes on processing,
                   cleared, no byte passes                          core side of the two channels cleared
=================  ===============================================  =================================================

``mom_valid`` and ``phase_valid`` are low from edge 3 after ``core_rst_n`` falls until
the first new record after the rise. ``ring_out_valid`` is low from edge 3 after
``ring_rst_n`` falls until the first byte taken after the window arrives, 16 cycles
later. The data outputs are not reset and are undefined while their valid is low. The
mask and filter tables keep their contents through either reset.

Test mode
---------

In shift mode both clocks run at 100 MHz and ``scan_en`` is high. Every flop is on one
of eight scan chains, ordered along the clock tree after placement. Chains 0 to 6 hold the
``core_clk`` flops and run on ``core_clk``. Chain 7 holds the ``ring_clk`` flops and runs
on ``ring_clk``. Chain k runs from ``scan_in[k]`` to ``scan_out[k]``.

While ``scan_en`` is high, the chip enables of all nine SRAM macros are forced low, and
every clock gate passes its clock. Shifting does not write the tables, but their contents
are undefined after a shift, because leaving shift mode can write one random word. After
a shift, both resets must be applied and both tables reloaded before functional use.
