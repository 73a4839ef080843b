E6: the ECO route restarted after DRT-1231
==========================================

The ECO stage's router stopped with DRT-1231 in E4 and E5, on a register D pin without
an access point on a net that the repair had not touched. The closing notes of the
sign-off command give the remedy: strip those nets' wires as well and route again. The
stage was split so that the router runs in sessions of its own (``flow/eco_route.tcl``).
A session captures the router's messages, and on DRT-1231 it appends the net of each
pin named to ``11_eco_access_nets.txt`` and ends with code 3. make then starts the
next session, which strips every listed net's wires, lays their guides again and
routes, up to ``ECO_ACCESS_ATTEMPTS`` (4) sessions.

The restart was tried on the flow's example block (the ORFS gcd design on ASAP7,
routed), with the router of the first session replaced by one that raises DRT-1231 on
pin ``_371_/A1``:

.. code-block:: text

   eco_route: attempt 1, 0 nets named by DRT-1231, 0 wires removed
   [ERROR DRT-1231] Pin _371_/A1 does not have access point
   eco_route: DRT-1231 on 1 pins; nets _170_ are stripped in the next attempt
   eco_route: attempt 2, 1 nets named by DRT-1231, 1 wires removed
   [INFO DRT-0199]   Number of violations = 0.

The repair half of the stage (``flow/eco.tcl``, now ending at ``11_eco_placed.odb``)
was run again on V0's database and gave E4's figures (setup +1.9 ps and hold +5.0 ps on
the extracted and estimated wires) in 961 s. The restart has not yet been run on this
block's own router.
