R11 and R12: padded global routes with and without the clock gate split
=======================================================================

Route D12 showed that padding the line store's read multiplexers by three sites
(``READ_MUX_PADDING=3``, global route R10) clears route D11's square, but its last 37
markers gathered in the next bins south on the same M5 strap pair at x 132.0 to
132.3 um. On R10's ``9_grt.odb`` those bins carry 23.1 (x 131.76, y 62.64 um), 22.7 and
23.6 signal pins per um2 (2.16 um bins, ``runs/D12_bins.py``'s count), over the 20 per
um2 of the stage's strap window rule, while in R9 they carried 20.6 and less. The
strap window padding (``ROUTE_STRAP_PADDING``, run H3) pads the combinational cells of
such windows. H3 had found that each legalization of the stage undoes the tree stage's
mirroring and lengthens the first route by 2%; ``ROUTE_MIRRORING=1`` mirrors the cells
again after each legalization, and had not yet been run through the stage.

Both runs start from a scan-order database of the release build's placement
(``7_dplace.odb`` of R9) and ran only the stages named, at seven threads each, side by
side:

* R11, a side build of commit ba0c977 with R9's own tree and scan order::

     make groute READ_MUX_PADDING=3 ROUTE_STRAP_PADDING=3 ROUTE_MIRRORING=1 THREADS=7

* R12, a side build of ba0c977 with K5's change to the tree stage (``runs/K5_cts.patch``),
  which ran the tree stage, the scan order and the global route::

     make groute CTS_GATE_SPLIT_UM=40 CTS_GATE_SPLIT_SINKS=128 CTS_GATE_SPLIT_LEAST=16 \
       CTS_LEAF_HANG_UM=0 READ_MUX_PADDING=3 ROUTE_STRAP_PADDING=3 ROUTE_MIRRORING=1 THREADS=7

R12's tree stage at seven threads gave K5's tree at one thread: the project's clock
check script on its ``8_cts.odb`` measured 64.4 ps of skew and 392.9 ps of mean
insertion at SS and 62.9 ps of skew at FF, as in K5.

Figures
-------

From the stage logs (``logs/9_grt.log``), against R9 and R10:

=========================================  ==============  ==============  ==============  ==============
Global route                               R9              R10             R11             R12
=========================================  ==============  ==============  ==============  ==============
tree                                       K4              K4              K4              K5 (split)
read multiplexers / strap windows padded   no / no         3 / no          3 / 3           3 / 3
cells mirrored after legalization          no              no              yes             yes
strap window cells padded before the       n/a             n/a             144             138
first route
wire of the first route                    644,312 um      658,230 um      636,994 um      634,053 um
setup at SS, first route                   -248.9 ps       -245.7 ps       -239.3 ps       -112.1 ps
                                           (751)           (644)           (642)           (495)
hold at FF, first route                    n/a             n/a             -11.3 ps (37)   -7.7 ps (20)
buffers of the first slew repair           1,078 in 472    1,259 in 549    969 in 436      992 in 439
                                           nets            nets            nets            nets
hold cells of the hold repair              n/a             n/a             313             187
setup at SS after the stage                -2.6 ps (2)     -8.6 ps (14)    -86.3 ps        -2.2 ps (1)
                                                                           (102), stopped
setup TNS at SS after the stage            n/a             -67.0 ps        -2,737.9 ps     -2.2 ps
hold at SS / FF after the stage            +7.1 / -1.3 ps  +5.3 / -9.8 ps  -8.0 / -19.9    +6.9 / -6.2 ps
                                                                           ps               (19 at FF)
overflow after the first route             0               0               0               0
standard-cell area                         20,230 um2      20,290 um2      20,245 um2      20,267 um2
time                                       2,264 s, 8      2,374 s, 14     3,004 s, 7      2,460 s, 7
                                           threads         threads         threads         threads
=========================================  ==============  ==============  ==============  ==============

R11 stopped at the stage's setup floor (-50 ps, ``ROUTE_SETUP_FLOOR_PS``) without
writing its database. Its repair rounds did not settle: from the first route the stage
went to -119.3, -67.5, -119.8 and -49.9 ps of setup at SS after the successive slew,
setup and hold rounds, and the last slew repair (222 buffers in 110 nets) and its
legalization took it to -86.3 ps. Each round's legalization moved the cells that the
strap rule had padded (63 and 33 more cells in the later rounds).

R12 settled: -50.5 ps after the first slew repair, -8.3 ps after the setup repair (116
buffers), -14.8 ps after the hold repair (187 cells), and -2.2 ps on one endpoint
(``u_moment_path.u_pattern_accumulator.row_product_low[29]``) at the end. Its first
route already stood at -112.1 ps against R11's -239.3 ps on the same options, so the
split tree's placement and clock arrivals, not the padding, made the difference; which
of the tree's paths that was was not read.

Pin density on 2.16 um bins outside the macros (``runs/D12_bins.py``) on the stage's
output:

=============================================  ==============  ==============  ==============
Global route                                   R9              R10             R12
=============================================  ==============  ==============  ==============
highest bin, pins per um2                      31.1 (131.76,   25.3 (127.44,   27.0 (116.64,
                                               66.96)          58.32)          56.16)
second and third highest bins                  n/a             23.8, 23.6      24.4 (129.60,
                                                                               54.00), 23.8
                                                                               (177.12, 64.80)
bins over 20 pins per um2                      24              18              18
median and 99th percentile, pins per um2       12.4 and 18.9   12.4 and 18.6   12.2 and 18.4
bin at x 131.76, y 66.96 um (D11's square)     31.1            19.5            20.4
bin at x 131.76, y 62.64 um (D12's markers)    20.6            23.1            13.9
=============================================  ==============  ==============  ==============

The clock gate copies
---------------------

The split adds copies of clock gates, each on its gate's enable, test enable and clock
nets. The sign-off command's equiv, structure and crossings checks were run alone on
R12's tree database (``signoff run signoff/varde_dpc.toml --only
equiv,structure,crossings -D layout=`` that database, a folder of its own) and all
three passed (equiv 6 of 6 items, structure 6 of 6, crossings 7 of 7), so the copies
are seen as the synthesized gates' equals. The project's clone check follows a
register's clock through clock gates to the port, so a register and its copy under two
copies of one gate still take the same clock.

Outcome
-------

R12 meets the conditions for a detailed route: no overflow, and setup -2.2 ps at SS on one
endpoint and hold -6.2 ps at FF before the threshold-voltage ECO. Its densest bins
moved off the strap pair at x 132 um: the highest, 27.0 pins per um2 at x 116.64, y
56.16 um, lies between the pairs at x 110.4 and 121.2 um. (The commit that made R12's
options the flow's defaults, 1edfb21, gave 22.5 pins per um2 as R12's highest bin; that
is its fifth highest, read off a shortened listing.) The flow takes its options as defaults (``CTS_GATE_SPLIT_UM=40``,
``READ_MUX_PADDING=3``, ``ROUTE_STRAP_PADDING=3``, ``ROUTE_MIRRORING=1``), so that a
``make`` from an empty build folder repeats R12. R11 shows that the strap padding on the
unsplit tree's placement does not settle and is not taken.
