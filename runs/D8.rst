D8: the route of R7 on a slower machine, stopped
================================================

D8 rebuilt the committed flow from an empty build folder and repeated the route of
R7. Every stage before the router gave the same figures as P10, C13 and R7 (clock tree
-5.3 ps setup and +1.9 ps hold with 1,848 hold buffers, global route -9.8 ps setup and
-35.4 ps hold), and the router's first iteration ended with 25,323 violations, as in
D7. The machine took much longer:

=====================  =============  ===================
Step                   D8             D7 (from its log)
=====================  =============  ===================
clock tree stage       790 s          ..
global route stage     1,772 s        ..
pin access             4 min 32 s     ..
router iteration 0     52 min 47 s    about 20 min
=====================  =============  ===================

Iteration 0 used 8 h 50 min of processor time on 12 threads (about 10 cores busy). The
first 10% of iteration 1 took 6.5 minutes with every other run on the machine paused,
so the other runs were not the cause. At that pace the route would have taken about
four and a half hours, so it was stopped in iteration 1 and no routed database was
written. The whole ``make signoff`` from an empty build folder therefore takes more
than six hours on this machine with the route as it stands.
