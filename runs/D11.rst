D11: the release build's detailed route at 14 threads
=====================================================

The release run's ``make signoff`` was taken up again in the build folder of R9 and
D10, which began empty on a clean checkout of commit 1483e41, on a checkout of commit
d7d21d8. That commit differs from 1483e41 in the sign-off target's selftests (run with
``-k``), the run records and ``ROUTE_THREADS``, raised from 12 to 14. The stages'
stamps, which hash their inputs, matched up to the global route, so make kept R9 and
began at the detailed route, with R9's ``9_grt.odb`` and ``flow/detail_route.tcl``
unchanged. The CI of d7d21d8 ran beside the first 18 minutes of iteration 0 at the
lowest priority (it passed).

The router's iterations, from its log, against D10's (12 threads, same global route):

=========  ===========  ==========  ===========  ===========  ==========
Iteration  D11 markers  D11 time    Processor    D10 markers  D10 time
=========  ===========  ==========  ===========  ===========  ==========
0          29,773       55 min      10 h 10 min  29,773       54 min
1          5,850        1 h 09 min  14 h 31 min  5,850        1 h 12 min
2          4,835        54 min      11 h 04 min  4,835        1 h 02 min
3          925          54 min      7 h 57 min   925          1 h 05 min
4          454          36 min      3 h 07 min   ..           stopped
5          279          28 min      1 h 05 min   ..           ..
6          203          24 min      39 min       ..           ..
=========  ===========  ==========  ===========  ===========  ==========

At 14 threads the router gives D10's markers after every iteration that both ran, so
the thread count did not change the route here, and its four full iterations took 3 h
51 min against D10's 4 h 13 min, about a tenth less. In iterations 4 to 6 only two to
three threads were busy for most of the time (the load average stood at 2 to 3), on
the few regions that still held markers. The whole stage took 19,508 s (5 h 25 min; pin access 4.5 minutes, guides and track
assignment half a minute), with a peak of 34.7 GB resident.

D9, the route of R8, ended iteration 6 with 97 markers; D11 ends with 203. R9's global
route reaches R8's setup within 0.1 ps, but its repair rounds end on a different
netlist (hold at FF -1.3 ps against -4.0 ps), and D11's markers stay above D9's from
iteration 3 on (925 against 672). The router's last marker report places 153 of the
203 in H1's square of the line store (x 131 to 134 um, y 63 to 72 um, where D9 left
88 of its 97) and 30 around (153, 72) um, at the clock net
``clknet_0_u_integrator.u_line_store.g_line[0].g_point[2].gclk``. By rule they are 73
end-of-line keep-out, 51 shorts, 49 metal spacing, 17 end-of-line spacing, 11 cut
spacing and 2 cut shorts; by layer 70 on M3, 64 on M2, 38 on M4, 13 on M5, 10 on V3
and 8 elsewhere.

The make went on from the route to the finish, the GDS, the views and the route
picture (``runs/D11_route.png``, written by ``flow/route_picture.py`` from the release
build's GDS). The views' sessions, each on its own extraction of the routed wires with
the functional SDC and ideal drive on the inputs, read:

=====================  ===========  ==========
Views session          Setup (ps)   Hold (ps)
=====================  ===========  ==========
SS timing model        -1.8         +5.9
FF timing model        +161.0       -10.4
func SDC (SS)          -1.8         +5.9
=====================  ===========  ==========

These are the views' own readings, not sign-off figures. The whole sign-off run had
just begun when it was stopped, and the ``--release`` run was not started: the sign-off
run (3,543 s in Q5) and the project's checks after it would not have ended inside the
time that was left for this run. The routed database, the GDS and the views stay in the
build folder, so ``make signoff`` in the same checkout goes on from the whole sign-off
run.
