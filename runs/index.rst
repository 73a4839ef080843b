Runs
====

Each row is one run of the flow or of the sign-off command that decided something.
Slack is at SS with 5% OCV and 30 ps uncertainty (setup) and 8 ps (hold), with
placement parasitics and ideal clocks unless noted. Area is the standard-cell area
after the stage. The last column names the run's record. Runs that were recorded
together share one.

=====  ===================================  =============  ========  ===========  ===========  ========  =====  ==========  =======
Run    Design state                         Stage reached  WNS (ps)  TNS (ps)     Hold SS/FF   Overflow  DRC    Area (um2)  Record
=====  ===================================  =============  ========  ===========  ===========  ========  =====  ==========  =======
S1     two butterfly units, first RTL       synthesis      n/a       n/a          n/a          n/a       n/a    12,229      `S1`_
P2     two units, first RTL                 detailed       -1,253    -81,776      not run      not run   n/a    not kept    `P2`_
                                            placement
P3     one unit, first RTL                  detailed       -32.5     -76.4        +11.3/-12.4  not run   n/a    not kept    `P3`_
                                            placement
P4     one unit, re-pipelined RTL           detailed       -13.7     -69.5        +11.2/-12.4  not run   n/a    9,796       `P4`_
                                            placement                                                           (synth)
B2     re-pipelined RTL                     bench,         n/a       n/a          n/a          n/a       n/a    n/a         `B2`_
                                            coverage,
                                            mutants
B3     re-pipelined RTL, edges run added    bench,         n/a       n/a          n/a          n/a       n/a    n/a         `B3`_
                                            mutants
F0     survivors 95 and 109 of B3           proofs         n/a       n/a          n/a          n/a       n/a    n/a         `F0`_
B4     lane operand registers, edges run    bench,         n/a       n/a          n/a          n/a       n/a    n/a         `B4`_
       timed from the last record           mutants
G1     P4's netlists                        gate-level     n/a       n/a          n/a          n/a       n/a    n/a         `G1`_
                                            bench, failed
G2     P4's netlists                        gate-level     n/a       n/a          n/a          n/a       n/a    n/a         `G1`_
                                            bench
P5     lane operand registers (CI run)      detailed       -195.6    -25,721      +11.3/-12.5  not run   n/a    9,957       `P5`_
                                            placement                                                           (synth)
P6     P5 with the 650 ps ABC target        detailed       -1.4      -1.4         +11.5/-12.3  not run   n/a    9,421       `P6`_
                                            placement                                                           (synth)
C2     P4, stock tree on BUFx12f            clock tree     -81.3     -1,175       -0.2 (both)  n/a       n/a    21,257      `C2`_
C7     P4, gate groups balanced, SRAM       clock tree     -35.6     -287.9       -2.0 (both)  n/a       n/a    20,938      `C2`_
       clocks on the register tree
R1     C7                                   global route   -110.4    -3,233       -28.6        0         n/a    21,076      `C2`_
                                                                                  (both)
G3     P6's netlists                        gate-level     n/a       n/a          n/a          n/a       n/a    n/a         `G3`_
                                            bench
C8     P6, C7's tree method                 clock tree     -0.5      -0.5         +0.4 (both)  n/a       n/a    20,245      `C8`_
C9     C8 with HB hold cells                clock tree     -1.4      -3.3         -1.0 (both)  n/a       n/a    20,218      `C8`_
R2     C8, one repair round                 global route   -161.1    -6,231       -110.5       0         n/a    20,729      `R2`_
                                                                                  (both)
L1     C9's netlist                         logic checks   n/a       n/a          n/a          n/a       n/a    n/a         `L1`_
R3     C9, repair in rounds                 global route   0.0       0.0          -2.6 (both)  0         n/a    20,594      `R3`_
D1     R3                                   detailed       n/a       n/a          n/a          n/a       588    n/a         `D1`_
                                            route,
                                            stopped
                                            (markers
                                            after
                                            iter. 5)
Q1     R3's database and its placement      whole          not       not          not          n/a       see    20,594      `Q1`_
       GDS                                  sign-off run   timed     timed        timed                  Q1
P7     P6, pins 96 nm long, M5 straps       detailed       -0.5      -0.5         n/a          n/a       n/a    19,351      `P7`_
       10.8 um apart                        placement
C10    P7, C9's tree method                 clock tree     -14.0     -16.2        -0.4 (both)  n/a       n/a    20,210      `P7`_
R4     C10, full reroute after each round   global route   -0.2      -0.2         -5.4 (both)  0         n/a    20,283      `P7`_
D2     R4                                   detailed       n/a       n/a          n/a          n/a       419    n/a         `D2`_
                                            route, failed
                                            (markers
                                            after
                                            iter. 5)
P8     P6, tile channels of 12 um           detailed       -7.4      -7.4         n/a          n/a       n/a    19,363      `P8`_
                                            placement
C11    P8, tree buffers padded              clock tree     -2.1      -2.5         +0.2 (both)  n/a       n/a    20,212      `P8`_
R5     C11                                  global route   -11.0     -28.7        -2.5 (both)  0         n/a    20,333      `P8`_
D3     R4, capped at iteration 5            detailed       n/a       n/a          n/a          n/a       5,142  n/a         `D3`_
                                            route, killed
                                            (markers
                                            after
                                            iter. 1)
D4     R5                                   detailed       n/a       n/a          n/a          n/a       n/a    n/a         `D3`_
                                            route, failed
P9     P6, tile channels of 13.32 um        detailed       +2.6      0.0          n/a          n/a       n/a    19,364      `P9`_
                                            placement
C12    P9, tree buffers padded              clock tree     -10.7     -16.7        -1.8 (both)  n/a       n/a    20,290      `P9`_
R6     C12                                  global route   -15.7     -49.4        -6.5 (both)  0         n/a    20,380      `P9`_
D5     R6                                   detailed       n/a       n/a          n/a          n/a       85     n/a         `D5`_
                                            route, failed
                                            (markers
                                            after
                                            iter. 5)
D6     R6, database kept after DRT-0206     detailed       n/a       n/a          n/a          n/a       85     20,380      `D6`_
                                            route
Q2     D6                                   whole          -20.1     n/a          -8.7 (FF)    n/a       see    n/a         `Q2`_
                                            sign-off run                                                 Q2
L2     D6's global-route netlist            rtl check      n/a       n/a          n/a          n/a       n/a    n/a         `L2`_
                                            only
L3     D6's placement before cloning        rtl check      n/a       n/a          n/a          n/a       n/a    n/a         `L2`_
                                            only
L4     D6's placement after cloning         rtl check      n/a       n/a          n/a          n/a       n/a    n/a         `L2`_
                                            only
P10    P9, tile banks 24 nm higher          detailed       -10.7     -10.7        n/a          n/a       n/a    19,361      `P10`_
       (pins on M4 tracks)                  placement
C13    P10, wide clock leaves split         clock tree     -5.3      -11.1        +1.9 (both)  n/a       n/a    20,248      `P10`_
R7     C13                                  global route   -9.8      -33.8        -35.4        0         n/a    20,342      `P10`_
                                                                                  (both)
D7     R7                                   detailed       +4.5      0.0          -29.9        n/a       9      20,342      `D7`_
                                            route          (extr.)                (extr.)
E1     ECO stage on D7                      ECO, stopped   n/a       n/a          n/a          n/a       n/a    n/a         `E1`_
                                            in detailed
                                            route
E2     E1 with the untouched nets'          ECO, stopped   n/a       n/a          n/a          n/a       n/a    n/a         `E1`_
       guides cleared                       in detailed
                                            route
L5     clone stage, flop names kept         rtl check      n/a       n/a          n/a          n/a       n/a    n/a         `L5`_
       (-nofsm -nordff), copies named       only
       after their originals
D8     R7 again, from an empty build        detailed       n/a       n/a          n/a          n/a       see    n/a         `D8`_
       folder                               route,                                                       D8
                                            stopped in
                                            iteration 1
E3     the ECO sequence on the flow's       ECO probe      n/a       n/a          n/a          n/a       47     n/a         `E3`_
       example block, three parasitics
       sources
V0     R7, router iteration 0 only          detailed       n/a       n/a          n/a          n/a       see    n/a         `E4`_
                                            route                                                        E4
E4     ECO stage with its own               ECO, failed    +1.9      0.0          -29.5 to     0         n/a    n/a         `E4`_
       extraction, on V0                    (DRT-1231)     (extr.)                +5.0
E5     E4, new cells padded by one          ECO, failed    n/a       n/a          n/a          0         n/a    n/a         `E4`_
       site                                 (DRT-1231)
S2     C13's tree, chains ordered along     global route   -7.5      -28.5        +13.8/-4.2   0         n/a    20,003      `S2`_
       the tree
K1     C13's placement, one core_clk        clock tree,    n/a       n/a          n/a          n/a       n/a    n/a         `K1`_
       tree, late groups moved up           stopped
K2     K1, groups padded to the 90th        clock tree     -0.6      -1.2         +2.3 (both)  n/a       n/a    20,219      `K2`_
       percentile
K3     K2, groups padded to the 98th        clock tree     -14.0     -26.6        -2.4 (both)  n/a       n/a    20,348      `K3`_
       percentile
K4     K2, ring_clk chains on their         clock tree     -0.6      -1.2         +2.3 (both)  n/a       n/a    20,220      `K4`_
       own leaves
L6     clone stage, sign-off 1.6d           rtl check      n/a       n/a          n/a          n/a       n/a    n/a         `L6`_
                                            only
R8     K4, S2's chain order, slew           global route   -2.5      -4.8         +7.1/-4.0    0         n/a    20,229      `R8`_
       repair 25% below the limit
D9     R8                                   detailed       -15.8     -147.2       -9.9         n/a       97     n/a         `D9`_
                                            route          (extr.)                (extr.)
E6     the ECO route restarted after        ECO probe      n/a       n/a          n/a          n/a       0      n/a         `E6`_
       DRT-1231, on the flow's example
       block
E7     D9's ECO repair                      ECO route,     n/a       n/a          n/a          n/a       1,305  n/a         `E7`_
                                            stopped in
                                            iteration 2
Q3     D7, finished without ECO             whole          +4.5      0.0          -29.9 (SS)   n/a       1      20,214      `Q3`_
                                            sign-off run
T1     R8's scan order, hold margin 11 ps   global route,  -65.9     -6,883       -34.1/-41.4  0         n/a    20,341      `T1`_
       (D9's paths read against their       failed (setup
       estimate)                            floor)
H1     R8's tree, read multiplexer cells    global route   -13.4     -44.9        +3.0/-8.7    0         n/a    20,246      `H1`_
       padded by 3 sites
H2     H1 with 2 sites of padding           global route   -16.9     -151.8       +3.9/-14.8   0         n/a    20,232      `H1`_
Q4     D9, finished without ECO             whole          +5.5      0.0          +10.0/-9.9   n/a       85     20,101      `Q4`_
                                            sign-off run
Q5     Q4 with its open items listed        whole          +5.5      0.0          +10.0/-9.9   n/a       85     20,101      `Q4`_
                                            sign-off run,
                                            OPEN
E8     D9's ECO repair, SDC after SPEF,     ECO route,     +5.5      0.0          +5.0         n/a       9,700  n/a         `E8`_
       far nets held                        stopped in     (extr.)                (extr.)
                                            iteration 1
H3     R8's scan order, strap pair          global route   -16.2     -284.8       -1.8/-16.5   0         n/a    20,279      `H3`_
       windows padded by 3 sites
H4     R8's scan order, strap pair          global route   -13.1     -39.9        +2.0/-16.7   0         n/a    20,264      `H3`_
       windows' M4 and M5 held back
       by half
R9     clean checkout of 1483e41, R8's      global route   -2.6      -4.3         +7.1/-1.3    0         n/a    20,230      `D10`_
       method (release run)
D10    R9 (release run)                     detailed       n/a       n/a          n/a          n/a       925    n/a         `D10`_
                                            route,
                                            stopped in
                                            iteration 4
                                            (markers
                                            after
                                            iter. 3)
D11    R9 (release run), 14 router          detailed       n/a       n/a          n/a          n/a       203    n/a         `D11`_
       threads                              route
A1     R9's scan order, M2 held back by     global route   n/a       n/a          n/a          0         n/a    n/a         `A1`_
       0.25, 0.5 and 0.65 (FastRoute        probe
       only)
Q6     D11 (release run), finished          whole          -1.8      -1.8         +5.9/-10.4   n/a       175    20,102      `Q6`_
       without ECO, make signoff of         sign-off run,
       0b6fcb5                              OPEN
V1     Q6's build, ``--release``            release run,   -1.8      -1.8         +5.9/-10.4   n/a       175    20,102      `Q6`_
                                            FAIL
Q7     Q6 with its open items renewed       whole          -1.8      -1.8         +5.9/-10.4   n/a       175    20,102      `Q6`_
                                            sign-off run,
                                            OPEN
A2     R9's scan order, M2 held back by     global route,  -12.2     -67.8        -0.2/-14.8   0         see    20,356      `A2`_
       0.5                                  router                                                  A2
                                            iteration 0
E9     D11's routed database, unchanged     router         n/a       n/a          n/a          n/a       see    n/a         `E9`_
                                            iteration 0,                                            E9
                                            stopped by
                                            DRT-1231
V2     D11, threshold-voltage ECO (69       Vt swaps on    +9.3      0            +11.3/+2.7   n/a       175    20,102      `V2`_
       cells, no wire changed)              extracted
                                            wires
Q8     V2's ECO in the release build,       whole          +9.3      0            +11.3/+2.7   n/a       175    20,102      `Q8`_
       make signoff of 65f4ab0              sign-off run,
                                            OPEN (rtl,
                                            routing, lvs)
Q9     Q8 with the ECO's round guard,       whole          +9.3      0            +11.3/+2.7   n/a       175    20,102      `Q8`_
       make signoff of 11f6be1              sign-off run,
                                            OPEN (rtl,
                                            routing, lvs)
A3     R9's scan order with padded read     global route   n/a       n/a          n/a          n/a       n/a    n/a         `A3`_
       multiplexers; the ECO's passes on    (stopped in
       R9's global-route estimate           repair),
                                            probe
R10    R9's scan order, read multiplexer    global route   -8.6      -67.0        +5.3/-9.8    0         n/a    20,290      `D12`_
       cells padded by 3 sites
D12    R10, up to 10 router iterations      detailed       n/a       n/a          n/a          n/a       37     n/a         `D12`_
                                            route,
                                            stopped in
                                            iteration 7
                                            (markers
                                            after
                                            iter. 6)
K5     K4's method on the release           clock tree     -1.3      -2.0         -1.3 (both)  n/a       n/a    20,301      `K5`_
       build's placement, clock gates       probe
       split (98 gates, 153 copies)
K6     K4's method, ungated leaf buffers    clock tree     -5.6      -7.5         -3.1 (both)  n/a       n/a    20,376      `K5`_
       hung by arrival (90th percentile)    probe
K7     K5's split and K6's hang, to the     clock tree     -14.9     -85.3        -4.5 (both)  n/a       n/a    20,253      `K5`_
       leaves' median arrival               probe
L7     release build's finished database,   rtl check      n/a       n/a          n/a          n/a       n/a    n/a         `L7`_
       sign-off 1.6d                        only
R11    R9's scan order, read multiplexers   global route   -86.3     -2,737.9     -8.0/-19.9   n/a       n/a    20,245      `R12`_
       and strap windows padded by 3        (stopped at
       sites, cells mirrored again          the setup
                                            floor)
R12    K5's split tree and R11's options    global route   -2.2      -2.2         +6.9/-6.2    0         n/a    20,267      `R12`_
       (the flow's defaults from 1edfb21)
K8     K5's split, late ungated leaves      clock tree     -1.3      -2.0         -1.2 (both)  n/a       n/a    20,302      `K8`_
       hung again (5 ps, 30 um)             probe
K9     K5's split, clock trim at 12 ps      clock tree     n/a       n/a          n/a          n/a       n/a    n/a         `K8`_
       with moves up                        probe,
                                            stopped in
                                            its trim
K10    K5's split, clock trim at 12 ps,     clock tree     -13.1     -15.3        -1.0 (both)  n/a       n/a    20,303      `K8`_
       pads only                            probe
K11    clock gates split at 40 um or 32     clock tree     -1.6      -1.6         +0.8 (both)  n/a       n/a    20,291      `K11`_
       registers (127 gates, 270 copies)    probe
K12    split at 40 um or 16 registers,      clock tree     -5.4      -24.6        +2.5 (both)  n/a       n/a    20,721      `K11`_
       parts of 8 (735 copies)              probe
K13    split at 20 um or 32 registers       clock tree     -6.6      -20.4        -1.3 (both)  n/a       n/a    20,363      `K11`_
       (292 copies)                         probe
R13    the flow of d98ad87 (K11's tree,     global route   -10.5     -10.5        +9.9/-2.2    0         n/a    20,297      `R13`_
       R12's options) on R9's placement
D13    R12, up to 10 router iterations      detailed       n/a       n/a          n/a          n/a       159    n/a         `D13`_
                                            route,
                                            stopped in
                                            iteration 5
                                            (markers
                                            after
                                            iter. 4)
P11    cloning counted through inverters    detailed       +1.8      0.0          n/a          n/a       n/a    19,398      `P11`_
       (361 targets, 483 copies, 321        placement
       inverters); fanout check: none over
       32; ae45d7a's placement: 104 over
C14    P11, the flow's split tree           clock tree     -0.7      -0.7         +1.9 (both)  n/a       n/a    20,340      `P11`_
R14    C14, the flow of a2f08b7             global route   -17.8     -25.5        +9.2/-20.0   0         n/a    20,340      `P11`_
D14    R14, up to 10 router iterations      detailed       n/a       n/a          n/a          n/a       0      n/a         `Q10`_
                                            route
Q10    D14 after the threshold-voltage      whole          +5.9      0.0          +14.1/-4.7   n/a       0      11,434      `Q10`_
       ECO (342 swaps), commit f05f186      sign-off
V3     D14, threshold-voltage ECO with      Vt swaps on    +5.9      0.0          +14.1/+0.6   n/a       n/a    n/a         `V3`_
       clock path swaps (356 swaps)         extracted
                                            wires
E10    D14, ECO stage (14 slew buffers,     ECO route,     n/a       n/a          n/a          n/a       see    n/a         `E10`_
       3 clock leaves parted)               stopped                                                 E10
                                            (DRT-1231,
                                            then for
                                            time)
Q11    D14 after the threshold-voltage      whole          +5.9      0.0          +14.1/+0.6   n/a       0      11,434      `Q11`_
       ECO with clock path swaps (356       sign-off run,
       swaps), commit c540ba2               OPEN (rtl,
                                            clocks,
                                            electrical)
=====  ===================================  =============  ========  ===========  ===========  ========  =====  ==========  =======

Records
-------

* `S1`_: first full synthesis
* `P2`_: first placement
* `P3`_: placement with one unit
* `P4`_: placement of the re-pipelined RTL
* `B2`_: bench, coverage and mutants
* `B3`_: better tests for the survivors
* `F0`_: proofs for survivors 95 and 109
* `G1`_: G1 and G2, gate-level bench
* `P5`_: placement after the lane operand registers
* `P6`_: placement with the ABC delay target
* `B4`_: bench and mutants with the lane operand registers
* `C2`_: C2 to C7 and R1, clock tree and global route trials
* `G3`_: gate-level bench on P6
* `C8`_: C8 and C9, clock tree on P6
* `R2`_: global route with one repair round
* `L1`_: logic checks on the tree's netlist
* `R3`_: global route with repair in rounds
* `D1`_: first detailed route
* `Q1`_: whole sign-off run on the global-route database
* `P7`_: P7, C10 and R4, placement, tree and global route with the new grid
* `D2`_: detailed route of R4
* `P8`_: P8, C11 and R5, tile channels of 12 um and padded tree buffers
* `D3`_: D3 and D4, detailed routes of R4 and R5
* `P9`_: P9, C12 and R6, tile channels of 13.32 um
* `D5`_: detailed route of R6
* `D6`_: the routed database
* `Q2`_: whole sign-off run on D6
* `L2`_: L2, L3 and L4, the rtl check and the register clones
* `P10`_: P10, C13 and R7, the tile banks on the M4 tracks, and split clock leaves
* `D7`_: the route with the banks on the tracks
* `E1`_: E1 and E2, the first ECO runs
* `Q3`_: whole sign-off run on D7
* `E3`_: why the ECO route counted a million violations
* `D8`_: the route of R7 on a slower machine, stopped
* `L5`_: register and copy names for the rtl check
* `E4`_: V0 and E4, the ECO stage with its own extraction
* `S2`_: scan chains ordered along the clock tree
* `K1`_, `K2`_, `K3`_, `K4`_: a shorter clock tree
* `R8`_: the K4 tree, the chains ordered along it and the slew margin, at global route
* `L6`_: the rtl check under sign-off 1.6d
* `D9`_: the route of R8
* `E6`_: the ECO route restarted after DRT-1231
* `E7`_: the ECO route on D9
* `T1`_: setup and hold of route D9 against its global-route estimate
* `H1`_: H1 and H2, D9's marker square and the padded read multiplexers
* `Q4`_: Q4 and Q5, whole sign-off runs on D9
* `E8`_: the ECO route with the far nets held
* `H3`_: H3 and H4, strap pair windows at global route
* `D10`_: R9 and D10, the release build's global and detailed route
* `D11`_: the release build's detailed route at 14 threads
* `A1`_: M2's share of the global route
* `Q6`_: Q6, V1 and Q7, the release run on route D11
* `A2`_: half of M2 held back, through the router's first iteration
* `E9`_: the router on the finished route D11
* `V2`_: the threshold-voltage ECO on route D11
* `Q8`_: Q8 and Q9, the whole sign-off runs after the threshold-voltage ECO
* `A3`_: the threshold-voltage ECO at global route, and the padded read multiplexers
* `K5`_: K5 to K7, where the tree's skew comes from, and the clock gate split
* `D12`_: R10 and D12, the route of the padded read multiplexers
* `L7`_: the rtl check again on the finished release build
* `R12`_: R11 and R12, padded global routes with and without the clock gate split
* `K8`_: K8 to K10, late leaves and the clock trim on the split tree
* `K11`_: K11 to K13, the clock gate split's limits
* `R13`_: the flow's global route on K11's tree
* `D13`_: the route of R12
* `P11`_: P11, C14 and R14, the register fanout counted through inverters
* `Q10`_: D14 and Q10, the route and whole sign-off run of the cloning through inverters
* `V3`_: the threshold-voltage ECO with the clock path swaps, on route D14
* `E10`_: the ECO stage for slew and clock pin slew on route D14
* `Q11`_: the whole sign-off run after the clock path swaps

.. _S1: S1.rst
.. _P2: P2.rst
.. _P3: P3.rst
.. _P4: P4.rst
.. _B2: B2.rst
.. _B3: B3.rst
.. _F0: F0.rst
.. _G1: G1.rst
.. _P5: P5.rst
.. _P6: P6.rst
.. _B4: B4.rst
.. _C2: C2.rst
.. _G3: G3.rst
.. _C8: C8.rst
.. _R2: R2.rst
.. _L1: L1.rst
.. _R3: R3.rst
.. _D1: D1.rst
.. _Q1: Q1.rst
.. _P7: P7.rst
.. _D2: D2.rst
.. _P8: P8.rst
.. _D3: D3.rst
.. _P9: P9.rst
.. _D5: D5.rst
.. _D6: D6.rst
.. _Q2: Q2.rst
.. _L2: L2.rst
.. _P10: P10.rst
.. _D7: D7.rst
.. _E1: E1.rst
.. _Q3: Q3.rst
.. _E3: E3.rst
.. _D8: D8.rst
.. _L5: L5.rst
.. _E4: E4.rst
.. _S2: S2.rst
.. _K1: K1.rst
.. _K2: K2.rst
.. _K3: K3.rst
.. _K4: K4.rst
.. _R8: R8.rst
.. _L6: L6.rst
.. _D9: D9.rst
.. _E6: E6.rst
.. _E7: E7.rst
.. _E8: E8.rst
.. _T1: T1.rst
.. _H1: H1.rst
.. _Q4: Q4.rst
.. _H3: H3.rst
.. _D10: D10.rst
.. _D11: D11.rst
.. _A1: A1.rst
.. _Q6: Q6.rst
.. _A2: A2.rst
.. _E9: E9.rst
.. _V2: V2.rst
.. _Q8: Q8.rst
.. _A3: A3.rst
.. _K5: K5.rst
.. _D12: D12.rst
.. _L7: L7.rst
.. _R12: R12.rst
.. _K8: K8.rst
.. _K11: K11.rst
.. _R13: R13.rst
.. _D13: D13.rst
.. _P11: P11.rst
.. _Q10: Q10.rst
.. _V3: V3.rst
.. _E10: E10.rst
.. _Q11: Q11.rst
