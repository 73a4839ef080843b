E8: the ECO route with the far nets held
========================================

E7 showed that the router's iterations cover the whole die in an ECO route, so that
each one takes as long as an iteration of the route stage, and that a ripped-up old
net can stop it with DRT-1231. E8 tried to take the old nets out of the router's
hands. The script of the run is kept beside this record (``runs/E8_eco_route.py``); it
is not part of the flow.

Method
------

The ECO stage's repair (``flow/eco.tcl``) was run again on D9's ``10_route.odb`` and
SPEF, now with the SDC read after the SPEF (run T1). Before its repair it read the
same setup as the sign-off run Q4, where D9's own ECO session had read -15.8 ps:

==========================  ==============  ==============
At SS, extracted wires      D9's ECO stage  E8's ECO stage
==========================  ==============  ==============
setup before the repair     -15.8 ps        +5.5 ps
hold before the repair      -9.9 ps         -9.9 ps
setup after the repair      +5.5 ps         +5.5 ps
hold after the repair       +5.0 ps         +5.0 ps
nets touched                238             234
==========================  ==============  ==============

The repair inserted 11 slew buffers and 112 hold buffers. The route of
``11_eco_placed.odb`` then went as follows, in one session with 12 threads:

* Every net named by D9's 97 markers, and every net with a wire within 0.5 um of one,
  lost its wires (395 nets), so that 629 nets were left to route with the repair's.
* A plain global route laid their guides.
* Every net with a wire within 1 um of a marker or of a pin of those nets stayed a
  regular net (17,469 nets). The other 53,575 nets were made special nets, with their
  wires copied as 818,045 special shapes, their own wires detached, their guides
  removed and their pins disconnected, so that the router could neither move nor
  check them against each other. They were to be restored after the route.

What it showed
--------------

The method was first tried on the flow's example block. Holding every untouched net
as a special net routed 77 stripped nets in under a minute, with no marker in the
router's own count, but the router's checker, run on the result in a session of its
own, found 7 corner spacing markers more than on the block before, between new and
held wires that the router had not seen, because the corner spacing rule exempts
corners against fixed metal. Rounds that lay again the nets at each check's markers
did not converge (12, 13, 8 and 12 markers), which is why the regular neighbourhood
was added.

Two traps were met and mended on the way:

* The router stops with a segmentation fault in ``updateDbAccessPoints`` when it writes
  a special signal net's access points, so the held nets' pins are disconnected while
  it runs.
* ``openroad -python`` runs every command on one thread whatever ``-threads`` says
  (``ord::thread_count`` reads 1). Pin access took 56 min 49 s on one thread and
  4 min 30 s after ``set_thread_count 12``. The flow's own Python stages
  (``flow/clone.py``, ``flow/scan_order.py``) do not set the thread count either.

On D9 the held run did not pay:

===========================  ==============================  ================================
                             E7 (every net regular)          E8 (53,575 nets held)
===========================  ==============================  ================================
pin access                   4,873 pins, 5 min 56 s          4,873 pins, 4 min 30 s
iteration 0                  46 min, 2,564 markers           40 min, 9,700 markers
peak memory in iteration 0   31.2 GB                         31.1 GB
===========================  ==============================  ================================

The held shapes did not make the workers lighter: iteration 0 took 40 minutes, and
its 9,700 markers span M1 to M7 (3,158 shorts, 2,148 metal spacing and 2,614
end-of-line keep-out markers). The run was stopped in iteration 1. The marker report of
iteration 0 was not written before the stop, so which markers lie against held
shapes has not been read. The ECO stage in the flow stays as in E7, and the ECO
class stays open.
