Design review
=============

The plan was reviewed before design work against the requirements and the specification's
limits, by working concrete cases through it. A second review of the plan added cases
S1 to S5. Every finding is listed below with the fix now in the specification and the
test or run that covers it. Bench runs are named by their ``+test=`` argument in
``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Back-to-back patterns: the next pattern's first word reloaded the only shadow
       before the previous pattern's centre correction, so a centre change gave a
       wrong Cx and a disable moved every tile point.
     - serious
     - A context register is loaded from the shadow at each close and travels with the
       sums to the correction, the divider and the tile write.
     - bench ``context``
   * - R2
     - A registered ``mom_ready`` let the frame writer take one record twice.
     - serious
     - Each ready input drives its queue's read pointer and output register load
       directly; the queues sit at the east edge.
     - bench ``backpressure``; ready-path slack at SS in the placement runs
   * - R3
     - A mask write reached a bank still read by a pattern in flight, and a filter
       reload landed in the filter pass of a tile that had just completed.
     - serious
     - Mask writes need the enable clear and the moment path idle, filter writes need
       no tile in processing; a refused write sets a sticky error.
     - bench ``tables``
   * - R4
     - A late or missing end marker let S wrap and merged two patterns, shifting every
       later tile point.
     - serious
     - A pattern closes at its marker or its word 1023, with the length error flag on
       any mismatch.
     - bench ``markers``
   * - R5
     - Reset windows were undefined, so a pattern starting right after reset lost words
       with no defined outcome.
     - serious
     - The specification gives each domain's reset window in its own clock edges, and
       the ports ignore input in exactly that window.
     - bench ``resets``
   * - R6
     - Short patterns queued at an iterative divider and broke the fixed latency.
     - serious
     - Two quotient bits a cycle, and patterns under 16 words take a bypass of equal
       length.
     - bench ``short``
   * - R7
     - Twenty halvings left a smooth phase object with phase values of -1 to 2.
     - serious
     - The filter product is shifted by 12 - G (G copied at the tile swap); see also S1.
     - bench ``fft`` and ``workload`` against the model
   * - R8
     - Each mask bank with its own channel made a row wider than half the core, and the
       gap between the macro rows fell to about 1 um.
     - serious
     - Mirrored macro pairs around shared channels, and a corridor of at least 13 um.
     - floorplan run and the floorplan check in CI
   * - R9
     - An SRAM clock advance of 50 ps at SS shrinks to about 30 ps at FF.
     - minor
     - At least 45 ps of advance at FF, or hold buffers on the SRAM inputs.
     - SRAM clock advance at FF after the clock tree, measured by the project's clock
       check: 57.0 to 82.4 ps in run C14 of the run records, the tree of run Q11;
       hold at sign-off on the routed layout passes at SS, TT and FF in run Q11 (worst
       +0.6 ps at FF, on a line store register's D pin), SRAM inputs included
   * - R10
     - The stage budget left out clock OCV and the late derate; the divider's adder and
       quotient width were unstated.
     - minor
     - 790 to 820 ps per stage, parallel-prefix adders, 16 quotient bits.
     - placed timing of the divider stages (run P4)
   * - R11
     - The registered word count makes the mask fetch three cycles, not two.
     - minor
     - Three cycles in the latency table, still 25 in all.
     - bench ``workload`` (measured latency)
   * - R12
     - An inverse built by negating the forward table's -1 (0x8000) wraps.
     - minor
     - The inverse runs the forward transform on swapped I and Q, and the unit twiddle
       is an exact bypass.
     - model self-test against a floating-point transform; bench ``fft``
   * - R13
     - When ``scan_en`` falls, the table enables hold shifted values and can write a
       random word.
     - minor
     - Tables are undefined after a shift and must be reloaded.
     - scan shift simulation (leaves the tables unchecked)
   * - R14
     - Bin 16 taken as k = -16 leaked Cy = 256 (-1)^x into the phase.
     - minor
     - Sign 0 at bin 16 on either axis.
     - bench ``fft`` (Nyquist tile)
   * - R15
     - One butterfly unit leaves little margin on the 12,000-cycle tile goal.
     - minor
     - The filter is applied as the forward column jobs write back, and one unit is
       chosen only if it meets the goal.
     - bench ``workload`` (``tile_cycles``)
   * - S1
     - A single gain before the inverse transform saturates the filtered spectrum
       before the scale is restored, so smooth phase stays within about 64 counts.
     - serious
     - A second gain G2 in ``GAIN[7:4]``, applied with saturation as the inverse column
       pass writes back.
     - bench ``fft`` and ``workload``; the model's accuracy figure
   * - S2
     - Clearing and setting the enable inside one pattern went unseen, so a new scan
       continued the old tile.
     - serious
     - A start flag, set when the enable goes from 0 to 1 and carried by the next
       enabled pattern, restarts the tile writer at point 0 of tile 0.
     - bench ``context``
   * - S3
     - A stream that stops inside an enabled pattern blocked mask writes forever and
       split the next scan's first pattern.
     - serious
     - An abort command, accepted only while the enable is clear, discards the open
       pattern.
     - bench ``context``
   * - S4
     - After a ring reset in mid-traffic the node could take a data byte for a frame
       header.
     - serious
     - Frames are delimited by ``ring_in_valid``; after reset the node parses nothing
       until it has seen valid low.
     - bench ``ring`` and ``resets``
   * - S5
     - A retried mask load could be assembled from misaligned parts without an error.
     - minor
     - A write to ``MASK_ADDR`` clears the part count, and a refused write advances
       neither the part count nor the address.
     - bench ``tables``
