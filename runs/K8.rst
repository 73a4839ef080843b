K8 to K10: late leaves and the clock trim on the split tree
===========================================================

K5 split the wide clock gates and took the core_clk skew at SS from 87.6 to 64.4 ps,
but left 62.9 ps at FF and 392.9 ps of mean insertion at SS, against the clock tree
budget's 22 ps and 300 ps. K8 to K10 are the tree stage alone on the release build's
placement (``7_dplace.odb`` of R9), each in a side build of commit ba0c977 with K5's
change and the change kept beside this record (``runs/K8_cts.patch``, against commit
1edfb21, off by default), at one thread beside global routes R11 and R12 and route D13.
The clock figures are the project's clock check (``make check-clock``).

Reading of K5's tree
--------------------

``runs/K8_leaf_read.py`` times each register as the clock check does (mean of early and
late arrival at SS, placement parasitics) and averages them by the leaf that drives
them. On R12's tree database, which repeats K5's tree, the core_clk registers fall by
their leaf's mean into these 5 ps bins:

=======================  =====================================================================
Leaf mean at SS          Registers
=======================  =====================================================================
360 to 375 ps            185
375 to 390 ps            2,234
390 to 405 ps            6,806 (2,465 from 390, 2,883 from 395, 1,458 from 400)
405 to 415 ps            649
415 to 430 ps            287
=======================  =====================================================================

The latest leaf (``clkbuf_leaf_111_core_clk_regs``, 27 ungated registers, 428.3 ps) hangs
below four of the balance step's BUFx2 pads. They were put at the leaf's input pin and
legalized at (121.4, 62.1), (118.2, 58.0), (118.8, 77.2) and (118.2, 76.7) um for a leaf
at (119.1, 60.8) um, and took 26.8, 30.5, 25.5 and 32.0 ps at SS. The next latest leaves
(423.6 to 426.6 ps) are those of the mask fetch's bank gates, two buffer levels below
their gates, with no pad above them. The balance step times its groups before the
macros' branches are added and before legalization moves its pads, so its tolerance of
10 ps early and 30 ps late, set against its target of 315.5 ps, does not hold for the
registers as the check finds them at the end of the stage (364.1 to 428.5 ps).

The probes
----------

* K8 moves each ungated leaf buffer that arrives more than 5 ps after the balance target
  to the ungated tree net within 30 um whose driver arrives early enough, by the leaf's
  own delay and a measured wire delay per um, and moves back any leaf that came out
  later (``CTS_LEAF_REHANG_PS=5``). It found 5, 9 and 2 leaves to move in three rounds
  and moved none back. A first try stopped on an error of its own script (a variable
  name that the stage already used) before the tree was written, and was run again.
* K9 and K10 add a trim at the end of the tree, after legalization (``flow/clock_trim.tcl``
  in the patch): in each of four rounds it times every clock gate and every leaf
  buffer of core_clk as the check does, on up to 16 of its registers, and against the
  register mean it removes one pad ahead of a group that is more than 12 ps late, puts
  one BUFx2 ahead of a group more than 12 ps early, and undoes a change that left its
  group further from the mean. K9 also moves a late group without a pad up by one
  buffer when that is predicted to bring it closer (``CTS_TRIM_MOVE=1``); K10 does not.

From the stage logs and the clock check:

=====================================  ==============  ==============  ==============  ==============
Tree stage                             K5              K8 (re-hang)    K9 (trim and    K10 (trim,
                                                                       moves)          pads only)
=====================================  ==============  ==============  ==============  ==============
trim's leaf means at SS, first round   n/a             n/a             339.0-397.6     339.0-397.6
trim's leaf means at SS, last round    n/a             n/a             307.6-435.7     344.1-399.3
                                                                       (round 3)       (round 4)
SS insertion min/mean/max              364.1/392.9/    364.1/393.0/    not run         366.0/394.4/
                                       428.5           428.5                           430.9
SS skew                                64.4 ps         64.4 ps         not run         64.9 ps
FF insertion min/mean/max              213.9/236.2/    213.9/236.3/    not run         219.4/237.2/
                                       276.8           276.8                           281.0
FF skew                                62.9 ps         62.9 ps         not run         61.6 ps
setup after the stage (WNS)            -1.3 ps         -1.3 ps         not run         -13.1 ps
hold after the stage (WNS)             -1.3 ps         -1.2 ps         not run         -1.0 ps
hold buffers                           3,723           3,748           not run         3,690
standard-cell area                     20,301 um2      20,302 um2      not run         20,303 um2
=====================================  ==============  ==============  ==============  ==============

K8's 16 moves left the check's figures as K5's: the leaves that end the tree are not
late when the balance step runs, so the re-hang, which runs in the balance step's
terms, does not see them.

K9's moves widened the leaf means from 58.6 ps to 113.1 ps in the first round and to
128.1 ps by the third, because a move up takes one whole buffer stage (50 to 100 ps)
off a group and loads the net that it joins; it was stopped in its fourth round, before
the tree was written, once the trend was clear, and its clock check was not run.

K10's trim made 155 changes and undid 7, and narrowed the leaf means by 3.4 ps only.
By its log, timed in the round after each change, one added pad raised its group by
15.8 to 49.7 ps (124 changes) and one removed pad lowered its group by 15.0 to 47.1 ps
(29 changes), so a group 12 ps from the mean is moved to about as far or further on
the other side, and the latest groups, the mask fetch's bank gates, have no pad to
remove. The check's skew stayed at 64.9 ps at SS and 61.6 ps at FF, and
setup after the stage fell to -13.1 ps.

Outcome
-------

None of the three reaches the budget or improves on K5, and none is in the flow; the
flow keeps K5's split (commit 1edfb21). What remains is structural: the balance step
works in a measure that the finished tree does not keep, a BUFx2 pad is as coarse as
the tolerance, and the mask fetch's bank gates end the tree two buffer levels below
their gates. A finer step (a choice of tap along the tree's nets rather than a pad) and
a shallower subtree below those gates are the next things to try.
