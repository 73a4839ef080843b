K5: where the tree's skew comes from, and the clock gate split
==============================================================

Class 5 of the closure asks where the core_clk tree's skew and insertion delay come
from and to mend them at their cause. The tree stage of the release build (run K4's
method, the tree of routes D11 and Q9) misses the clock tree budget of the
specification's clocking section (22 ps of skew and 300 ps of mean insertion at SS):
87.6 ps of skew and 398.7 ps of mean insertion at SS, 60.0 ps of skew at FF.

K5, K6 and K7 are the tree stage alone, each in a side build that took the release
build's stages up to detailed placement (``7_dplace.odb`` and their stamps), at one
thread and a low priority beside route D12. The change that they ran is kept beside
this record (``runs/K5_cts.patch``, against commit ba0c977, off by default); it is not
part of the flow. The register readings come from ``runs/K5_clock_read.py``, which
times every core_clk register as the project's clock check does (mean of early and
late arrival, placement parasitics, one corner a session) and names the clock gate
above it.

Reading of the release build's tree
-----------------------------------

At SS, by the clock gate above each register (``ungated``: no gate):

=============================================  ==========  =============  ===========
Group (K4's tree, release build)               Registers   SS min-max     Own spread
=============================================  ==========  =============  ===========
ungated                                        1,771       366.4-413.9    47.5 ps
mask fetch, fetch gate                         194         407.7-452.8    45.1 ps
butterfly, sum gate                            178         414.9-451.6    36.7 ps
line store, transfer gate                      2,048       406.0-441.6    35.6 ps
butterfly, operand gate                        108         412.7-447.0    34.3 ps
mask fetch, fetched gate                       194         411.4-444.0    32.7 ps
=============================================  ==========  =============  ===========

The earliest registers (365.2 ps) sit behind the centre correction's product gate and
the balance step's pads; the latest (452.8 ps) are the fetch gate's, behind a split
leaf. At FF the ungated group spreads 50.3 ps (219.6 to 269.9 ps) of the 60.0 ps, and
the sum, fetch, operand and fetched gates and two of the registers' mask part gates end
the tree at 270 to 280 ps. The wide gates are wide in place as well as in count (K5's
stage log, on the placement before the tree): the transfer gate's 2,048 registers span
174.1 um (half perimeter), the fetch gate's 194 span 189.5 um, the sum gate's 178 span
211.8 um and the operand gate's 108 span 176.2 um, and each of the line store's 64 point
gates reaches 32 registers over 96.2 to 153.6 um. One ICGx1 drives each of them, and the tree builder grows a subtree of its own
below it.

Two causes follow. The wide gates' subtrees end the tree at SS and spread their own
registers over 33 to 45 ps; the balance step then pads every earlier group up towards
them, which sets the mean insertion. The ungated registers are the widest group at
both corners, because their leaf buffers are hung on the nearest net of the gate tree
(cts.tcl, "one tree for gated and ungated registers") whatever that net's depth.

The probes
----------

K5 copies each clock gate whose registers span more than 40 um or number more than
128, cutting them at the median of the longer side down to parts of at least 16
registers; the part nearest the gate keeps it, and each other part gets a copy of the
gate on the same enable, test enable and clock nets at the part's centre (98 gates, 153
copies). K6 keeps the gates and hangs each ungated leaf buffer, among the gate tree nets
within 30 um beyond the nearest, on the one whose arrival plus the leaf's own delay
comes closest to the 90th percentile of the gated registers' arrivals (391 ps). K7 does
both, with the median of the arrivals that the nearest nets give the leaves as the
target (293 ps). From each stage's log and the project's clock check
(``make check-clock``):

==============================  ==============  ==============  ==============  ==============
Tree stage                      K4 (release)    K5 (split)      K6 (hang)       K7 (both)
==============================  ==============  ==============  ==============  ==============
groups, means at SS             337,            490,            337,            490,
                                219.4-378.0     224.0-381.0     241.2-411.7     245.9-339.7
balance target at SS            321.0 ps        315.5 ps        369.9 ps        312.8 ps
pads ahead of groups            882             780             1,630           620
SS insertion min/mean/max       365.2/398.7/    364.1/392.9/    415.5/442.7/    344.6/390.3/
                                452.8           428.5           496.5           428.2
SS skew                         87.6 ps         64.4 ps         81.0 ps         83.6 ps
FF insertion min/mean/max       219.5/239.5/    213.9/236.2/    241.2/264.9/    207.9/233.5/
                                279.5           276.8           313.1           275.0
FF skew                         60.0 ps         62.9 ps         71.9 ps         67.1 ps
setup after the stage (WNS)     -0.6 ps         -1.3 ps         -5.6 ps         -14.9 ps
hold after the stage (WNS)      +2.3 ps         -1.3 ps         -3.1 ps         -4.5 ps
hold buffers                    3,709           3,723           4,696           61
standard-cell area              20,220 um2      20,301 um2      20,376 um2      20,253 um2
==============================  ==============  ==============  ==============  ==============

K5 removes the wide gates from the end of the tree: the latest register moves from
452.8 to 428.5 ps and the skew at SS from 87.6 to 64.4 ps. It does not move the skew at
FF (62.9 ps) or the mean insertion (392.9 ps), because the ungated registers are now
the whole spread at both corners (364.1 to 428.5 ps at SS, 64.4 ps, by the reading of
K5's tree), and the balance still pads the other groups up to a target of 315.5 ps.

K6 and K7 show that the leaf hang, as written, is not the mend. The leaf's own delay
is measured in the separate register tree before the move, so it leaves out the new
wire from a net up to 30 um away: in K7 the leaves hung on nets seven cells from the pin
ended at 344.6 ps and those at the far end of a long wire at 428.2 ps, and the ungated
group spread 83.6 ps at SS and 67.1 ps at FF. K6's target drew the leaves late, which
raised the balance target to 369.9 ps and the mean insertion to 442.7 ps. K7's 61 hold
buffers against K5's 3,723 and its -14.9 ps of setup were not read further.

A first try of the split without the 16-register floor (643 copies, parts down to two
registers) was stopped when its script was edited while it ran, and was not repeated.

Outcome
-------

The cause of the skew at SS is the wide gates' own subtrees, and splitting the gates
mends that part (87.6 to 64.4 ps). The cause at FF, and what remains at SS, is the way
the ungated leaf buffers join the gate tree: their arrival follows the depth and the
distance of the net that they are hung on, and an estimate made before the move does
not predict it. The next step is to give the tree builder the ungated leaf buffers and
the gates as sinks of one tree, or to time each candidate net with the leaf moved onto
it, and to run it with the split. None of the three probes meets the budget or was
taken through global route, so the flow's tree stays as in K4, and the project's clock
check stays open.
