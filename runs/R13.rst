R13: the flow's global route on K11's tree
==========================================

R13 is ``make groute THREADS=7`` on commit d98ad87 in a build folder that took the
release build's stages up to detailed placement (``7_dplace.odb`` of R9 and their
stamps), so that make ran the tree stage, the scan order and the global route with the
flow's defaults: clock gates split beyond 40 um or 32 registers, read multiplexers and
dense strap windows padded by three sites, cells mirrored again after each
legalization. It ran at seven threads beside route D13 (14 threads), and took 2,095 s
for the global route stage.

The tree stage repeated K11's tree: the project's clock check script on its
``8_cts.odb`` measured 52.4 ps of skew and 381.8 ps of mean insertion at SS and 30.3 ps
of skew at FF.

From the stage's log, against R12 (the same options on K5's tree):

=========================================  ==================  ==================
Global route                               R12                 R13
=========================================  ==================  ==================
tree                                       K5 (split at 128)   K11 (split at 32)
strap window cells padded before the       138                 78
first route
wire of the first route                    634,053 um          635,620 um
setup at SS, first route                   -112.1 ps (495)     -82.5 ps (466)
hold at SS / FF, first route               -6.6 / -7.7 ps      -19.2 / -20.6 ps
buffers of the first slew repair           992 in 439 nets     1,048 in 471 nets
hold cells of the hold repair              187                 131
setup at SS after the stage                -2.2 ps (1)         -10.5 ps (1)
hold at SS / FF after the stage            +6.9 / -6.2 ps      +9.9 / -2.2 ps (1)
                                           (19)
setup at FF after the stage                +187.4 ps           +166.3 ps
overflow after the first route             0                   0
standard-cell area                         20,267 um2          20,297 um2
=========================================  ==================  ==================

The one setup miss of both runs ends at the same register,
``u_moment_path.u_pattern_accumulator.row_product_low[29]``: -2.2 ps in R12 and
-10.5 ps in R13. The stage went from -82.5 ps through -37.6, -17.2, -12.8 and -8.5 ps
after its slew, setup, hold and second setup rounds to -10.5 ps after the last slew
repair (34 buffers in 21 nets) and its legalization.

Pin density on 2.16 um bins outside the macros (``runs/D12_bins.py``):

=============================================  ===================  ===================
Global route                                   R12                  R13
=============================================  ===================  ===================
highest bins, pins per um2                     27.0 (116.64,        25.1 (123.12,
                                               56.16), 24.4         75.60), 24.2
                                               (129.60, 54.00)      (129.60, 54.00)
bins over 20 pins per um2                      18                   17
median and 99th percentile, pins per um2       12.2 and 18.4        12.4 and 18.6
bin at x 131.76, y 66.96 um (D11's square)     20.4                 18.9
bin at x 131.76, y 62.64 um (D12's markers)    13.9                 11.1
=============================================  ===================  ===================

Outcome
-------

R13 has no overflow, one setup endpoint at -10.5 ps at SS and one hold endpoint at
-2.2 ps at FF before the threshold-voltage ECO, and the bins along the strap pair at
x 132 um between y 56 and 75 um, where routes D11 and D12 left their markers, carry at
most 19.1 pins per um2. It is the database from which the next detailed route of the
flow starts. Its route was not run in this record: route D13, of R12, was running.
