D9: the route of R8
===================

D9 is the detailed route of R8's global route (the K4 tree, the chains ordered along it
and the 25% slew margin), with ROUTE_ITERATIONS at 6 and ROUTE_THREADS at 12. Its
stages up to the global route are those of R8, kept in the build folder. The global
route script differs from R8's only in a comment. The router's iterations, from its
log:

=========  ===========  ==========  ==========
Iteration  Markers      Elapsed     Processor
=========  ===========  ==========  ==========
0          28,765       42 min      7 h 52 min
1          5,954        1 h 16 min  12 h 18 min
2          4,828        46 min      8 h 20 min
3          672          33 min      5 h 08 min
4          231          19 min      1 h 29 min
5          121          16 min      31 min
6          97           11 min      15 min
=========  ===========  ==========  ==========

The whole stage took 14,979 s (4 h 10 min) with a peak of 33.4 GB. For most of it the
machine also ran a tree stage and the CI at low priority, so iteration 1 is slower than
iteration 0. The router ran iteration 6 without DRT-0206, which had stopped D2 and D5
there.

Of the 97 markers left, 88 lie in one 10 um square of the line store near (132, 68) um,
around the clock net ``clknet_0_u_integrator.u_line_store.g_line[0].g_point[1].gclk``,
the same neighbourhood as Q3's one V3 marker. By rule they are 42 end-of-line keep-out,
22 metal spacing, 16 shorts, 9 end-of-line spacing, 6 V3 cut spacing and 2 rechecks,
on M2 (36), M3 (20), M4 (34), M5 (1) and V3 (6). Why the router cannot clear that
square was not read.

The ECO stage read the route's SPEF (written in a session of its own in 85 s) and,
before its repair, gave over the SS, TT and FF corners:

.. code-block:: text

   worst slack max -15.8
   tns max -147.2
   worst slack min -9.9
   tns min -34.7

against -2.5 ps of setup and -4.0 ps of hold at R8's global route. The index gives these
figures in its SS columns, though they are the worst over the three corners. Run T1 read
the worst paths. The setup misses were the ECO session's own, because it read the SDC
before the SPEF and the port budgets took a late reference register, and the sign-off
run Q4 meets setup at every corner on the same wires. The stage's repair (``11_eco_placed.odb``) then touched 238 nets,
removed 115 wires and gave, on the extracted wires with the new nets estimated:

.. code-block:: text

   worst slack max 5.5
   worst slack min 5.0

The ECO route of those nets was not run, and no whole sign-off run was made on D9.
