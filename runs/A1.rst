A1: M2's share of the global route
==================================

The detailed route takes four to five hours on this block (D9, D10, D11), and its
first three iterations, which reroute every net, take most of it: 55, 69 and 54
minutes in D11. More than half of the markers of the first iteration lie on M2
(16,073 of 29,773 in D10 and D11: 6,963 end-of-line keep-out, 4,170 rechecks, 2,884
shorts, 1,326 end-of-line spacing and 729 metal spacing), against 6,583 on M3 and
fewer above. M2 carries the cells' pin access as well as the global router's
horizontal wires, and the flow holds back the same 25% of it as of the other layers
(``ROUTE_ADJUSTMENT_M2``).

A1 reads how much of M2 the global router gives away when more of it is held back. It
routes the release build's scan order database (``8_scan_order.odb`` of R9) with
FastRoute alone (``runs/A1_probe.tcl``, one thread each), with M2 held back by 0.25,
0.5 and 0.65 and M3 to M7 by 0.25. It runs no padding, repair or timing, so its
figures are not those of a global route stage. Demand is in the router's track units,
from each run's GRT-0096 report:

=====  ========  ========  ========  ========  ========  ======  ===========  =======
M2     M2        M3        M4        M5        M7        Over-   Wire length  Vias
held   demand    demand    demand    demand    demand    flow
=====  ========  ========  ========  ========  ========  ======  ===========  =======
0.25   259,476   293,817   182,100   104,423   7,531     0       668,551 um   659,591
0.5    205,331   313,251   220,876   126,130   15,885    0       699,159 um   690,454
0.65   149,978   329,382   264,020   148,285   33,033    0       733,362 um   732,535
=====  ========  ========  ========  ========  ========  ======  ===========  =======

Holding back half of M2 takes a fifth of its demand away (and 0.65 two fifths) without
overflow, and moves it mostly to M4, at 4.6% (9.7%) more wire and 4.7% (11.1%) more
vias. Whether that shortens the detailed route's full passes, and what the longer wires
cost in setup after repair, was not run: a global route stage with ``ROUTE_ADJUSTMENT_M2``
at 0.5 judges the timing, and only a detailed route of it can show the time.
