K11 to K13: the clock gate split's limits
=========================================

K5 split every clock gate whose registers span more than 40 um or number more than
128, in parts of at least 16 registers (98 gates, 153 copies). The reading of its tree
(run K8) found the mask fetch's bank gates, 64 registers each, ending the tree two
buffer levels below their gates with no pad above them. K11 to K13 try tighter limits
on the split. Each is the tree stage alone on the release build's placement
(``7_dplace.odb`` of R9), in a side build of commit ba0c977 with K8's change (its
re-hang and trim off, so that the stage runs as the flow's of commit 1edfb21), at one
thread and a low priority beside route D13; the clock figures are the project's clock
check (``make check-clock``).

==============================  ==============  ==============  ==============  ==============
Tree stage                      K5              K11             K12             K13
==============================  ==============  ==============  ==============  ==============
split when wider than           40 um           40 um           40 um           20 um
split when more registers than  128             32              16              32
least registers in a part       16              16              8               16
gates split, copies added       98, 153         127, 270        197, 735        134, 292
SS insertion min/mean/max       364.1/392.9/    358.4/381.8/    370.8/394.5/    369.0/391.7/
                                428.5           410.8           434.7           444.6
SS skew                         64.4 ps         52.4 ps         63.9 ps         75.6 ps
FF insertion min/mean/max       213.9/236.2/    214.3/227.1/    221.4/235.7/    216.9/233.2/
                                276.8           244.6           262.6           268.7
FF skew                         62.9 ps         30.3 ps         41.2 ps         51.8 ps
setup after the stage (WNS)     -1.3 ps         -1.6 ps         -5.4 ps         -6.6 ps
hold after the stage (WNS)      -1.3 ps         +0.8 ps         +2.5 ps         -1.3 ps
hold buffers                    3,723           2,781           2,573           3,228
standard-cell area              20,301 um2      20,291 um2      20,721 um2      20,363 um2
==============================  ==============  ==============  ==============  ==============

K11 splits the 64-register gates (the mask fetch's banks, the integrator's bank capture
and data gates, each in two parts) besides K5's, and takes the skew to 52.4 ps at SS and
30.3 ps at FF and the mean insertion at SS to 381.8 ps, and its hold repair inserted 942
fewer buffers than K5's. By ``runs/K8_leaf_read.py`` on K11's tree, the leaf means of
core_clk lie between 355 and 410 ps at SS, 9,224 of the 12,514 registers between 370 and
390 ps. The latest leaves (401.7 to 408.7 ps) are those of the line store's point gates'
parts, one part of the transfer gate and the ungated leaf ``clkbuf_leaf_111``; the two
parts whose paths were printed sit two buffer levels below their gate copy, with one of
the balance step's pads above it.

K12 and K13 split further and end with more skew than K11: 735 copies in parts down to
eight registers (K12) add 430 um2 of cells and end at 63.9 ps at SS, and a 20 um span
(K13) splits 134 gates into 292 copies and ends at 75.6 ps at SS. Why the skew does not
fall steadily with the limits was not read; each stage ran once.

Outcome
-------

K11's limits (40 um, 32 registers, parts of at least 16) are the flow's defaults from
commit d98ad87. Its tree still misses the clock tree budget (22 ps of skew and 300 ps
of mean insertion at SS), at 52.4 and 381.8 ps, and 30.3 ps of skew at FF. Its global
route is run R13.
