A2: half of M2 held back, through global route and the router's first iteration
================================================================================

Run A1 found that holding back half of M2 from the global router takes a fifth of
M2's demand to M4 without overflow. A2 runs the flow's global route stage with that
setting and then the detailed router's iteration 0 alone, to read what it costs in
timing and what it gives the router, the longest stage of a clean ``make signoff``.

A2 is a side build of commit 0b6fcb5 whose build folder took the release build's
stages up to the scan order (``8_scan_order.odb`` of R9, with their stamps), so that
make ran only these two stages::

    make groute ROUTE_ADJUSTMENT_M2=0.5 THREADS=4
    make route ROUTE_ADJUSTMENT_M2=0.5 ROUTE_ITERATIONS=0 THREADS=8

The router ran at the flow's pinned 14 threads, and a CI run (``.ci/run`` on a clean
clone) ran beside its first 20 minutes at the lowest priority, as one did beside D11's
first iteration. The global route ran beside the sign-off runs Q6, V1 and Q7, so its
time is not compared.

Global route
------------

Each row is the stage's own report (``logs/9_grt.log``), R9 with M2 held back by 0.25
(the flow's setting) and A2 by 0.5, every other layer by 0.25:

=====================================  ===============  ===============
Figure                                 R9 (0.25)        A2 (0.5)
=====================================  ===============  ===============
M2 demand, first route                 255,995          200,256
M3 and M4 demand, first route          288,134 and      305,054 and
                                       173,423          214,394
overflow                               0                0
wire length, first route               644,312 um       668,728 um
vias, first route                      648,348          666,581
setup at SS before repair              -248.9 ps        -242.6 ps
setup at SS after repair               -2.6 ps (2       -12.2 ps (10
                                       endpoints)       endpoints)
hold at SS after repair                +7.1 ps          -0.2 ps (1)
hold at FF after repair                -1.3 ps (5)      -14.8 ps (76)
cell and macro area                    20,230 um2       20,356 um2
=====================================  ===============  ===============

The longer wires cost 9.6 ps of setup and 13.5 ps of hold at FF after the stage's
repair, about as much as the read multiplexer padding (H1) and the strap pair windows
(H3, H4), which were left off for that reason, and the repair added 126 um2 more.

The router's iteration 0
------------------------

From each route's log (``logs/10_route.log``, DRT-0199 and DRT-0267 after iteration 0):

=====================================  ===============  ===============
Figure                                 D11 (0.25)       A2 (0.5)
=====================================  ===============  ===============
markers after iteration 0              29,773           24,912
of them on M2                          16,073           12,279
on M3                                  6,583            5,623
on M4                                  4,218            4,087
elapsed time                           54 min 38 s      45 min 52 s
CPU time                               10 h 10 min      8 h 58 min
peak memory                            30.5 GB          29.1 GB
=====================================  ===============  ===============

The M2 markers fall by a quarter (end-of-line keep-out 6,963 to 5,142, shorts 2,884 to
1,616, end-of-line spacing 1,326 to 838), and the first iteration takes a sixth less
time. Iterations 1 to 6 were not run, so the time and the markers of a whole route
with the setting are not known: iteration 0 was 17% of D11's 5 h 25 min.

Outcome
-------

``ROUTE_ADJUSTMENT_M2`` stays at 0.25. At 0.5 the router's first iteration is a sixth
shorter, but the global route misses setup by 12.2 ps and hold at FF by 14.8 ps after
repair, against R9's 2.6 and 1.3 ps, and a route from it would start further from
closure than D11 did. Whether the later iterations gain as much, and what the
extracted timing of such a route reads, needs a whole route of A2's database, which
was not started.
