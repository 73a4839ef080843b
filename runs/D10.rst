R9 and D10: the release build's global and detailed route
=========================================================

The release run began with ``make signoff`` in a clean checkout of commit 1483e41 and
an empty build folder, with THREADS at 8 and ROUTE_THREADS at 12, on a machine of 15
cores that ran nothing else but, from 8 to 42 minutes into the detailed route, the CI
of the same commit at the lowest priority (it passed). The stages to the global route
took 67 minutes:

==================  ========  ====================================================
Stage               Time      Result
==================  ========  ====================================================
synthesis           105 s
floorplan           17 s
power grid          71 s
global placement    271 s
register cloning    72 s
scan insertion      44 s
detailed placement  98 s
clock tree          755 s     -0.6 ps setup, -1.2 ps TNS, +2.3 ps hold, 20,220 um2,
                              K4's figures
scan order          316 s     11,754 links moved and 2,519 hold cells removed, R8's
                              figures
global route (R9)   2,264 s   see below
==================  ========  ====================================================

The global route stage, R9, before and after its repair rounds:

::

   corner routed SS max: worst -248.9 ps, 751 endpoints
   corner routed FF min: worst -25.7 ps, 58 endpoints
   corner repaired SS max: worst -2.6 ps, 2 endpoints
   corner repaired SS min: worst 7.1 ps, 0 endpoints
   corner repaired FF max: worst 169.5 ps, 0 endpoints
   corner repaired FF min: worst -1.3 ps, 5 endpoints

===========================  ==============  ==============
Global route, after repair   R8              R9
===========================  ==============  ==============
setup at SS                  -2.5 ps (5)     -2.6 ps (2)
setup TNS at SS              -4.8 ps         -4.3 ps
hold at SS                   +7.1 ps         +7.1 ps
hold at FF                   -4.0 ps (2)     -1.3 ps (5)
overflow                     0               0
area                         20,229 um2      20,230 um2
===========================  ==============  ==============

The tree stage and the scan order stage report K4's and R8's figures, and the global
route's figures before the repair are R8's. The global route script has changed since R8 (commit 8c383b2 added the strap
pair windows, which are off by default); why the repair rounds end 0.1 ps apart in
setup and 2.7 ps apart in hold at FF was not read.

D10 is the detailed route of R9. The router's iterations, from its log:

=========  ===========  ==========  ==========
Iteration  Markers      Elapsed     Processor
=========  ===========  ==========  ==========
0          29,773       54 min      10 h 24 min
1          5,850        1 h 12 min  13 h 26 min
2          4,835        1 h 02 min  11 h 21 min
3          925          1 h 05 min  8 h 49 min
=========  ===========  ==========  ==========

The release run was stopped in iteration 4, so the finish,
the views and the two sign-off runs were not reached, and no figure of the release
comes from this run. D9's iterations 0 to 3 took 3 h 17 min with 672 markers after
iteration 3; D10's took 4 h 13 min with 925. On this machine the stages to the global
route take 67 minutes and the detailed route's first four iterations 4 h 13 min; with
iterations 4 to 6 (46 minutes in D9, more here) and the whole sign-off run (3,754 s in
Q4), a clean ``make signoff`` takes more than seven hours.
