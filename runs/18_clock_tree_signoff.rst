..
   ---------------------------------------------------------------------------
   18_clock_tree_signoff.rst : sink-location clock tree, mutants, sign-off of R16
   ---------------------------------------------------------------------------

==============================================================
Run 18: clock tree from the sinks, mutant tests, sign-off
==============================================================

This run tried a clock tree built from the sink locations against the
insertion target, answered two mutant survivors with a specification
statement and a check, set the sign-off's patience, and ran ``make
signoff`` on a clean clone of commit 84e2a4a with an empty build folder.
The tree did not meet the insertion and skew targets together, so the
committed flow keeps the tree of R16, and the sign-off rebuilt R16.

1. Clock tree from the sink locations
=====================================

R16's tree reaches the centre through a trunk, spreads to four fixed taps and
lets the tree builder add three buffer levels above the clock gates. Its
latest register takes 229.6 ps from the tap (run 17). This run tried a tree
built from where the sinks are (``flow/cts_sinks.tcl``, ``make
CLOCK_TREE=sinks FLOW_DIR=...``). The trunk takes two steps of 182 um, as
derived in section 9.6 of the specification. A buffer at the weighted centre
of each eighth of the 30,148 sinks drives the taps of its eighth. The sinks
are cut at weighted medians into groups of at most 1,200 register pins, a
70 um box and a fanout of eight, with an SRAM pin weighing 50 and a clock
gate kept whole with its registers. Each group gets a tap at its weighted
centre. Every clock gate moves beside its tap and drives leaf buffers of at
most 24 registers. Drivers beside the tap feed the free registers and the
small gates. Every level is then sized by timing at SS on the placement
estimate, top down, to the latest register below each cell.

The plan was reviewed once before its first routed build, from the
requirements and the plan alone. Its seven findings (C1 to C7) are in
the design review with the layouts that cover them. Every layout below
starts from the same placement of the committed flow. Its figures are from
``make clock-report`` (insertion min / max and skew, in ps, midway between
early and late arrival).

======  =============================================  ====================  =========  =========  ==============================
Layout  Change from the layout before                  Tree stage SS         TT skew    FF skew    Routed
======  =============================================  ====================  =========  =========  ==============================
G       eight branches, taps by fanout, wide rule on   297.7 / 346.5 / 48.8  38.6       33.2       stopped: 465 router markers
        gate and driver nets                                                                       after 13 iterations
H       drivers ahead of the free registers' drivers   303.4 / 352.0 / 48.6  41.3       40.2       not routed
I       SRAM leaves behind a driver, gates of up to    287.3 / 339.6 / 52.3  43.5       38.5       290.1 / 380.7 / 90.7 SS,
        four leaves behind a driver, BUFx24 at the                                                 80.6 TT, 74.8 FF; 0 markers
        centre, branches and taps sized, default
        width below the taps with M6 values
J       sub-drivers behind the largest gates           302.8 / 352.0 / 49.2  38.4       34.0       not routed, taken out again
L       spanning-tree Elmore estimate, a buffer in     303.2 / 369.6 / 66.4  51.4       47.9       320.2 / 424.6 / 104.4 SS,
        each half between the centre and the branches                                              72.6 TT, 57.4 FF; 0 markers
M       a driver for each SRAM pin, gates of eight or  310.8 / 378.0 / 67.3  51.0       49.0       not routed
        more leaves at their leaves' centre
======  =============================================  ====================  =========  =========  ==============================

G's router did not close with the 0.16 um rule on about 650 short nets
between the taps, gates and drivers, whose cells stand together beside each
tap (spacing markers on M2 and M4, shorts on M6). From I on, only the nets from the pin to the taps
keep the wide rule. Its global route also showed the cost of skew between
the bank read stations and the crossbar: the worst setup path, bank read
data into ``u_xbar.centre_data[37]``, missed by 109.9 ps with the launch
clock 53.8 ps after the capture clock.

Layout I, the best routed, reached 380.7 ps at SS, 57 ps below R16, with
setup and hold met at the flow's extraction and 15,526 hold buffers against
17,354 (``scripts/cell_growth.tcl`` on its ECO database):

.. code-block:: text

   hold buffers before        I      R16
   SRAM wd_in              3844     4318
   flop SI                 3661     3368
   flop D                  1443     1337
   logic gate              5967     7932
   SRAM addr, ce, we;       611      399
   several loads

Its skew rose from 52.3 ps at the tree stage to 90.7 ps routed. The centre
net to the eight branches (534 um on M6 and M7) arrived 48.5 ps after the
centre buffer with 175 ps of slew, and a large gate's net 27 ps after the
gate, which the placement estimate, one wire segment from the driver to
each load, had not shown. With a spanning-tree estimate (L and M) even the
fastest sizes put the latest registers at 395 to 401 ps of late arrival at
SS. L's global route agreed with its tree stage within about 5 ps, but its
routed layout read 424.6 ps, 55 ps over both, which this run did not trace
further. The early end of every layout is set by the three FMA lane gates
of 675 registers and by SRAM pins, whose leaves cannot be made slower within
the 65 ps slew limit at SS, and the level-by-level sizing cannot move a
driver that feeds both early and late sinks. No layout
met 380 ps and 60 ps together, so the committed flow keeps the trunk, H-tree
and builder trees of R16, and the clock insertion stays open in
``signoff/pending`` with layout I as its best figure.

2. Mutants
==========

The specification now states that the SRAMs are written only while a job
runs, with no write after the edge that returns to IDLE and none from the
fourth ``clk`` edge of a core reset (section 3). ``make sram-writes``
(``tests/sram_writes/``) runs the ten bench runs with a write check bound to
every macro, and fails when a write falls outside that window. It passed on
the RTL in CI. Its commit (784b96e) records that it failed on mutant 5; this
run did not repeat that.
The sign-off bench cannot hold it, since the sign-off refuses ``bind`` in the
bench and a bench may not reach inside the design, so the sign-off's score
does not count it. It checks the RTL only, measures the window after IDLE
rather than proving it, and starts from zero memories only.

Mutant 20 keeps the gate of column 187's counter open. It only delays that
column's start, by 2,015 cycles in the 256-pose job, and the specification
gives no start cycle, so no bench run of the short set catches it.

``patience = 10`` was set in the sign-off configuration. In this run's
mutants folder every proof still runs under ``prlimit --cpu=20`` (51 command
files) and every spread or set-aside step under ``--cpu=40`` (13), and the
proof log of each of the eleven survivors (0, 5, 6, 10, 17, 20, 29 over all
modules, 90, 95, 98, 109 in control logic) is empty. No survivor was proved
or set aside, although the command's help gives patience to every time-out,
so the pending row of the mutants now starts with ``tool:``. The control
survivors 90, 95, 98 and 109 are within their bar (16 of 20 against 14) and
were not analysed further.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 916 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

3. Sign-off
===========

The flow took 16 minutes (01:47 to 02:04), the sign-off 6,995 s to its last
check and ``make signoff`` 139.9 minutes in all, with CI running beside it
for 26 minutes. The clone stands outside the project folder, so the lock
check had nothing to compare (N/A); ``signoff lock`` in the project folder
passed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 65 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  bench        14 of 14 items passed, 95 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  coverage     17 of 17 items passed, 221 s
   PASS  equiv        6 of 6 items passed, 285 s
   PASS  crossings    5 of 5 items passed, 510 s
   PASS  rtl          6 of 6 items passed, 545 s
   PASS  gatesim      20 of 20 items passed, 686 s
   OPEN  mutants      1 of 2 items passed, 916 s
   PASS  drc          3 of 3 items passed, 1520 s
   PASS  placement    4 of 4 items passed, 1921 s
   PASS  lvs          7 of 7 items passed, 2823 s
   PASS  electrical   13 of 13 items passed, 3205 s
   PASS  parasitics   3 of 3 items passed, 3212 s
   PASS  slack        36 of 36 items passed, 3218 s
   PASS  corners      11 of 11 items passed, 3218 s
   PASS  grid         7 of 7 items passed, 3329 s
   PASS  power        4 of 4 items passed, 4054 s
   PASS  macros       15 of 15 items passed, 4896 s
   PASS  exceptions   3 of 3 items passed, 6035 s
   PASS  clocks       16 of 16 items passed, 6035 s
   PASS  constrained  19 of 19 items passed, 6036 s
   PASS  sdc          21 of 21 items passed, 6036 s
   PASS  ir           2 of 2 items passed, 6365 s
   PASS  routing      5 of 5 items passed, 6995 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN oruro_pgo (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 18 figures that the sign-off wrote to ``runs/signoff.csv`` equal those
of run 17 (setup +20.5 ps at SS, hold +7.9 ps at FF, 20,567.9 um2 of cells,
85,958 synthesized cells), and the placed and routed pictures drawn from
this build are byte for byte the committed ones, so the layout is R16 again
and run 17's worst paths stand (its section 3.2). The project's own checks
gave run 17's results:

.. code-block:: text

   SS     propagated   30194     378.7     437.7     59.0     117.2 FAIL insertion over 380.0 ps
   TT     propagated   30194     285.9     340.6     54.7      98.2 ok
   FF     propagated   30194     236.5     289.3     52.8      88.7 ok
   bus-plan: PASS, 91 segments
   PASS setup SS     worst setup slack 11.0 ps at SS
   PASS hold FF      worst hold slack 11.6 ps at FF
   bank 0 L_RD 5 L_WB 4   (the same in all 12 banks)
   handoff-check: 3 passed, 0 failed
   signoff: own checks 9 passed, 1 failed

The pin table and the routed bus plan table made from this build are
unchanged. CI (``.ci/run`` with an empty HOME) passed all 13 steps on a clean
clone of 84e2a4a in 25.9 minutes, ``make sram-writes`` among them.

4. Before and after
===================

=================================  ====================  ====================
Figure                             Run 17 (R16)          Run 18 (R16 again)
=================================  ====================  ====================
Verdict                            OPEN, mutants open    OPEN, mutants open
Mutants, all / control             23 of 30 / 16 of 20   23 of 30 / 16 of 20
Survivors proved or set aside      0                     0 (patience 10)
Mutant 5                           not caught            caught by make
                                                         sram-writes, outside
                                                         sign-off
Insertion at SS, best tried        437.7 ps              380.7 ps (layout I,
                                                         90.7 ps skew, not
                                                         adopted)
Insertion and skew, adopted        437.7 / 59.0 ps       437.7 / 59.0 ps
Hold buffers (make cell-growth)    17,354                17,354 (layout I:
                                                         15,526)
CI                                 12 steps, 24 min      13 steps, 25.9 min
=================================  ====================  ====================

5. Not done
===========

The bus plan check, the sign-off and the hand-off views were not run on any
layout of the sink tree. The 55 ps by which layout L's routed insertion
exceeded its global-route estimate was not traced. The new control
survivors 90, 95, 98 and 109 have no test yet. Layout I's figures come from
an earlier state of ``flow/cts_sinks.tcl`` (without the half buffers, the
spanning-tree estimate and the later SRAM and gate placement of L and M);
the committed script is that of layout M.
