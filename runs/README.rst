..
   ---------------------------------------------------------------------------
   README.rst : table of the implementation runs
   ---------------------------------------------------------------------------

====================
Implementation runs
====================

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures: setup at SS and hold at FF in
functional mode, global-route overflow, router DRC markers and standard-cell
area without fill and taps. Slack figures before the clock tree are taken with
ideal clocks. An empty cell was not measured in that run.

====  ==============================  ==============  =========  =========  ==========  ========  =====  =========
Run   Content                         Stage           WNS (ps)   TNS (ns)   Hold (ps)   Overflow  DRC    Area um2
====  ==============================  ==============  =========  =========  ==========  ========  =====  =========
01    first placement, LANES = 6      placement       -180.9     -128
01    SLVT in repair, fanout 24       placement       0.0        0.0
02    synthesis by lane count         synthesis
03    trial netlist, LANES = 2        placement       0.0        0.0
04    R2, first tree and route        detailed route  -65.3      -0.07      0.0         0         0      20,343
04    R3, chain 15 ports on ring_clk  detailed route  0.0        0.0        +5.2        0         0      20,997
04    R8, hold margin 20 ps           detailed route  0.0        0.0        +8.6        0         0      21,754
05    whole sign-off of R8            sign-off        +33.7      0.0        +4.3                  604
05    R9, grid stacks, port buffers   detailed route  +25.4      0.0        +11.9       0         0      21,431
06    A, station regions, all         global route    -102.8     -8.59      -2.3
06    B, station regions, read        clock tree      0.0        0.0        0.0
07    A, fourth H-tree level          clock tree      0.0        0.0        0.0
07    B, routed tree repair           ECO (undone)
08    A, builder's gate copies        detailed route  0.0        0.0        +3.2        0         0      21,673
08    B3, clock gate clones           detailed route  0.0        0.0        +8.4        0         0      21,799
08    C1, clock nets on M6 and M7     detailed route  0.0        0.0        +3.6        0         0      21,536
08    C2, clock nets on M4 and M5     detailed route  0.0        0.0        -4.2        0         0      21,703
09    mutants, full-capacity job      RTL simulation
10    hand-off views of R9            hand-off
11    R10, M8 straps 0.544 at 5.4 um  detailed route                        +6.0        0         0      21,483
11    R11, scan order by whole gate   global route                                      6% die
11    R12, scan order in tiles        detailed route  +50.4      0.0        +0.1        0         0      20,497
11    R12 with the hold ECO           ECO             +50.4      0.0        +17.5       0         0      20,643
11    R13, wstrb[0] port buffer       detailed route  -15.9      -0.07      -0.4        0         0      20,670
11    R13 with the hold ECO           ECO             +5.9       0.0        +13.4       0         0      20,809
12    whole sign-off of R13           sign-off        +15.8      0.0        +12.5                 0      20,809
13    A, station regions kept         clock tree      0.0        0.0        0.0
13    B, regions for global place     clock tree      0.0        0.0        0.0
13    C, B with write data stations   detailed route  -16.9      -0.05      0.0         0         0      20,475
13    C with the hold ECO             ECO             +11.5      0.0        +16.1       0         0      20,562
14    R14, regions at eight threads   ECO, 1 round    +11.5      0.0        +16.1       0         0      20,562
14    R14, second ECO round           ECO, 2 rounds                                       0         0      20,568
14    R14, rerouted nets held         ECO, 2 rounds   +11.5      0.0        +16.1       0         0      20,568
15    release run of R14, sign-off    sign-off        +23.0      0.0        +13.7                 0      20,569
16    R15, grid halo 1.0 um, all      detailed route                                              36
17    R16, halo near rail ends        sign-off        +20.5      0.0        +7.9                  0      20,568
18    G, sink tree, wide gate nets    global route    -109.9     -1.17      0.0                   465
18    I, sink tree, routed            ECO             0.0        0.0        0.0         0         0      20,304
18    L, half buffers, tree estimate  ECO             0.0        0.0        0.0         0         0      20,030
18    R16 again, sign-off             sign-off        +20.5      0.0        +7.9                  0      20,568
19    N, sink tree without halves     detailed route                                              961
19    O, SRAM leaves share drivers    detailed route  -17.5                 -3.5        0         0
19    R, room for the clock balance   clock balance                                               0
20    R17, update stream, routed      ECO, 4 rounds   +12.0      0.0        +13.1       0         0      20,615
20    R18, rst_n port buffer          ECO, 4 rounds   +12.0      0.0        +13.1       0         0      20,615
20    R18, sign-off                   sign-off        +24.0      0.0        +8.6                  0      20,615
21    R19 before the trim             ECO, 1 round    +9.2       0.0        +15.6       0         0      20,690
21    R19, sign-off of b97fef1        sign-off                                                    0      20,690
21    R19, long inputs buffered       sign-off        +24.3      0.0        +12.9                 0      20,691
22    R19 again, hand-off figures     hand-off
====  ==============================  ==============  =========  =========  ==========  ========  =====  =========

Run 04 holds the tree structures that were tried before these two routes, and
why the first of them failed. The sign-off row gives the figures of the
sign-off's own extraction and its DRC marker count, and the flow rows after
R8 give the flow's extraction (check-route) where the run was routed, except
run 08, whose rows give the route stage's own reports, and the R11 to R13
rows of the routing stage, which give that stage's summary. The run 13 rows
follow the R13 rows, and the area of its ECO row is the stage summary's. Runs
06 to 08 changed nothing in the flow, and run 13 C is the flow's placement.
Run 09 simulated the RTL only, so it has no layout figures. The run 14 rows
take their area from the ECO stage's summary. The second of them had its
slack measured by no check, and the third is the flow's ECO stage. Run 15
built R14 again from a clean checkout and gives the sign-off's figures. Run 16
stopped in detailed routing; its DRC figure is the route stage's marker count.
Run 17 built R16 from a clean checkout and gives the sign-off's figures.
Run 18's G row is the global route of a layout whose detailed routing was
stopped, with the router's marker count at its thirteenth iteration; its I
and L rows are the ECO stage's summaries, whose slack figures read 0.0 when
nothing fails. Its last row built R16 again from a clean checkout and gives
the sign-off's figures. Run 19's N row is a layout whose detailed routing was
stopped, with the marker count of its second round; its O row gives the
route stage's own summary (setup at SS and hold at FF of that stage's
extraction), and its R row the marker count of the clock balance stage
after the nets crossing the resized cells were routed again.
Run 20 built R17 from a clean checkout. Its first row gives the ECO stage's
extraction (check-route) and area; the whole sign-off of R17 failed the
electrical check on the ``rst_n`` port buffer and was stopped. R18 adds that
buffer in the ECO stage: its first row gives the ECO stage's extraction and
area, and its second the sign-off's figures.
