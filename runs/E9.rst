E9: the router on the finished route D11
========================================

Class 1 and class 4 of the closure ask whether the router can mend the markers that a
route leaves, in the ECO stage or after the route, without laying the block again.
E7 and E8 asked it of a repaired database, with new and stripped nets. E9 asks it of
the routed database alone: the release build's ``10_route.odb`` (route D11, 175
markers in the sign-off run Q6), with no cell or wire changed.

Method
------

A side session read ``10_route.odb`` (71,551 of its 71,569 nets still hold their
global route guides), set the flow's routing layers and ran ``detailed_route`` with
``-droute_end_iter 16``, at 8 threads and a low priority, beside run V2. The router
sees that every net has wires, so its first three iterations keep them (its
incremental rip-up mode) and route only nets without wires, of which there were none;
later iterations would rip up only around markers.

What it showed
--------------

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:02:21, memory = 9946.17 (MB).
       Completing 20% with 0 violations.
       elapsed time = 00:15:47, memory = 21899.27 (MB).
       Completing 30% with 447 violations.
       elapsed time = 00:19:38, memory = 25801.05 (MB).
       Completing 40% with 447 violations.
       elapsed time = 00:25:31, memory = 26150.37 (MB).
   [ERROR DRT-1231] Pin u_integrator.u_line_store.shifted\[1919\]$_DFF_P_/SE does not have access point
       Completing 50% with 447 violations.
       elapsed time = 00:36:27, memory = 26322.24 (MB).

The session ended after 2,666 s at a peak of 27.6 GB. Three findings:

* With nothing to route, the first iteration still visits every tile of the die and
  takes about as long per tile as the route stage's own iterations (half the die in
  36 minutes at 8 threads, against D11's whole first iteration in 55 minutes at 14).
  Three such iterations come before the first one that works only around markers, so
  a reroute of the markers costs hours, as the ECO routes E7 and E8 did.
* Its own check in that iteration counts 447 markers by 30% of the die, against 175
  in the sign-off run's check of the whole route. Which markers they are was not read:
  the marker report is written only at the end of an iteration.
* It stops with DRT-1231 on the scan-enable pin of a line store register, a pin that
  no one touched, as E7 did on a scan-enable pin of the filter. The pin access that the
  router builds again in a new session does not find an access point that the route
  stage's session found and used; why was not read.

The router is therefore not run after the route in the flow, and the threshold-voltage
ECO (run V2), which changes no wire, mends timing and slew instead. Classes 1 and 4
stay open: the markers of the line store squares are left by the route stage itself.
