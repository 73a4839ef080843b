E7: the ECO route on D9
=======================

E7 is the ECO stage's route (``flow/eco_route.tcl``, ``ECO_ITERATIONS`` 10, 12 threads)
of D9's repaired database, ``11_eco_placed.odb``. The repair had touched 238 nets,
removed 115 wires and placed 123 new cells, and it gave +5.5 ps of setup and +5.0 ps
of hold on the extracted and estimated wires (see D9). The router's pin access covered
4,873 pins, and its iterations then went as follows:

=========  ========  =======
Iteration  Markers   Elapsed
=========  ========  =======
0          2,564     46 min
1          1,305     43 min
2          stopped   15 min
=========  ========  =======

The first session ended in iteration 2 with

.. code-block:: text

   [ERROR DRT-1231] Pin u_integrator.u_filter.u_multiply.product\[0\]\[22\]$_DFF_P_/SE does not have access point
   eco_route: DRT-1231 on 1 pins; nets net10873 are stripped in the next attempt

after 6,157 s and a peak of 33.8 GB. The second session stripped that scan-enable net,
laid its guide again and routed from the same database. It was stopped in its own
iteration 0 after 31 minutes, because a full run of eleven iterations, each near the
length of a route iteration, could not end in the time that was left for the whole
sign-off run.

Of the 1,305 markers after iteration 1, 1,095 are metal spacing on M2 (811) and M1
(284). 728 of those lie between a clock net and a supply rail, and 1,133 of all the
markers name a clock net. 477 lie in the line store between (110, 60) and (170, 80) um,
around the square that holds D9's own 88 markers. No clock net lost its wires in the repair,
and no old cell moved. 202 of the 57,666 decap cells are in other places or sizes,
because the stage takes the fill out before the repair and places it again after.

Three findings stand, and none of them is yet fixed:

* The router's iterations cover the whole die, so the stage takes hours, not minutes,
  although only 238 nets are new.
* The router rips up old wires near its markers, and pin access was run only for the
  pins of new and resized cells. DRT-1231 can therefore name any pin in a crowded
  square, not only a pin that the repair touched, and a restart from the same database
  repeats the whole route.
* The marker counts rise from D9's 97 to 2,564, nearly all in the line store squares
  that D9 could not clear either (class 4).

The sign-off run Q4 was made on D9 without the ECO stage (``ECO=0``).
