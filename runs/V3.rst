V3: the threshold-voltage ECO with the clock path swaps, on route D14
=====================================================================

Q10's sign-off run left three misses on route D14 after the threshold-voltage ECO:
hold at FF (-4.7 ps on 7 endpoints), slew (6 pins over 320 ps at SS) and the clock
pin slew at TT (6 pins over 60 ps). V3 reads their causes on Q10's database
(``11_vt.odb`` and ``10_route.spef``, one corner loaded at a time, in probe sessions
outside the flow, whose readings ``runs/V3_probe.tcl`` repeats) and runs the threshold-voltage ECO of the next commit on D14's
``10_route.odb``, in a build folder of its own, at one thread, beside the ECO route
E10.

What the misses are
-------------------

* Hold at FF. The worst endpoint, ``u_moment_path.g_lane[15].u_lane.operand_pixel[6]``,
  is launched by ``pixel[6]``, whose clock comes through a copy of the mask fetch's
  pixel gate (``u_pixel_gate.u_icg_split_6``), and captured through the lane's operand
  gate, whose ``GCLK`` arrives 68.6 ps after the branch buffer's output at FF, its
  input wire included. Its data path is one RVT inverter. The three line store
  endpoints (``compute[236]``, ``[1902]`` and ``[638]``) are alike: their capture clock
  passes a split copy of a point gate 60 ps after their launch clock. The ECO of Q10
  had swapped every cell of these data paths and the leaf buffers, and it never swaps
  a clock gate or a buffer above a leaf. On the same database, the operand gate and
  the buffer below it in SLVT took lane 15's endpoint from -4.7 to -0.1 ps at FF, and
  the buffer below the pixel gate copy in RVT took it to +1.7 ps.
* Slew. Three of the six pins are the scan enable pins of the split copies of the
  line store's transfer gate, on ``net10665``: a BUFx16f in SLVT drives 51 loads over
  54.6 fF of wire, and its own input slew of 250.6 ps (from an RVT BUFx16f) barely
  moves the result (SLVT there: 323.9 to 323.8 ps). The other three are OA22 inputs
  on ``_005651__clone1``, which a register copy in SLVT (SDFHx2) drives with 17 loads
  and 36.4 fF of wire. No swap of a threshold-voltage variant mends either net.
* Clock pin slew. Two weight registers of mask fetch lane 8 hang on a leaf net of the
  pixel gate (``clknet_1_1__leaf_u_moment_path.u_mask_fetch.pixel_clk``) at x 67 um,
  44 um from its other 13 registers and its buffer (89.5 ps at TT), and four line store
  registers hang 13 to 19 um below their leaf buffer on the leaf of
  ``g_line[0].g_point[22]`` (60.4 to 64.3 ps). The driver's output slew is 13 to 20 ps:
  the wire makes the slew, and no swap mends it.

So the slew and clock pin slew misses need new cells and wires (the ECO stage,
``ECO=1``, run E10), while the hold misses can be met by swaps on the clock paths.

The threshold-voltage ECO of V3
-------------------------------

``flow/eco_vt.tcl`` gains one last resort for hold (``mend_hold_clock_path``): for each
endpoint still under 0 ps after the leaf buffer swaps, the clock buffers and clock
gates on the capture register's clock path that are not on the launch register's, from
the register up, one Vt faster, and those on the launch side one Vt slower, while at
most ``ECO_VT_CLOCK_SUBTREE`` (64) registers hang below the cell. Each swap watches
every register below the cell. A watched pin may fall under the 3 ps hold margin, but
not under zero or under the endpoint's new slack: on the first try the launch side's
swap was refused because lane 14's ``pixel[4]`` went from 5.1 to 2.6 ps while the
endpoint rose from -0.1 to +1.7 ps.

V3 ran it on D14's route (the stage's own input with ``ECO=0``):

.. code-block:: text

   eco_vt: before the swaps
   eco_vt:   SS setup -8.9 ps (3 endpoints under 0), hold 5.7 ps (0)
   eco_vt:   TT setup 123.9 ps (0 endpoints under 0), hold -4.8 ps (6)
   eco_vt:   FF setup 179.6 ps (0 endpoints under 0), hold -17.2 ps (174)
   eco_vt:   slew over 320 ps on 20 pins
   eco_vt: pass 1, 4 setup, 303 hold and 2 slew swaps
   eco_vt: pass 2, 0 setup, 14 hold and 0 slew swaps
   eco_vt: pass 3, 0 setup, 0 hold and 0 slew swaps
   eco_vt: 16 clock buffer swaps for hold
   eco_vt: 13 clock path swaps for hold
   eco_vt: 0 clock buffer swaps for port skew
   eco_vt: after them, 0 setup, 4 hold and 0 slew swaps
   eco_vt: after 356 swaps
   eco_vt:   SS setup 5.9 ps (0 endpoints under 0), hold 14.1 ps (0)
   eco_vt:   TT setup 123.9 ps (0 endpoints under 0), hold 9.8 ps (0)
   eco_vt:   FF setup 179.6 ps (0 endpoints under 0), hold 0.6 ps (0)
   eco_vt:   slew over 320 ps on 6 pins
   eco_vt:   port skew of core_clk at SS 34.3 ps (u_integrator.u_line_store.shifted[1826]$_DFF_P_/CLK)

The 13 clock path swaps: for lane 15, the operand gate and the buffer below it in SLVT
(-4.7 to -0.1 ps) and the buffer below the pixel gate copy in RVT (to +1.7 ps); for
each of the three line store endpoints, the split point gate, the buffer below it and
one or two buffers above it in SLVT (-3.5 to +3.1 ps, -2.6 to +4.5 ps and -0.2 to
+4.6 ps). These figures are the ECO's own timing on the route's extraction, which gave
Q10's sign-off figures to 0.1 ps (run V2); V3 ran no sign-off of its own. The slew
misses stay as in Q10, and the clock pin slew is not the ECO's to mend.
