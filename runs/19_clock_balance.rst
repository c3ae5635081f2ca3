..
   ---------------------------------------------------------------------------
   19_clock_balance.rst : clock balance after routing, mutants' proofs again
   ---------------------------------------------------------------------------

==============================================================
Run 19: clock balance after routing, mutant proofs again
==============================================================

This run tried the mutants' proofs again with the installed sign-off, and
made a fifth attempt at the clock insertion target: the tree from the sink
locations, sized again after detailed routing on the routed extraction
(``flow/clock_balance.tcl``, the ``balance`` stage of ``make
CLOCK_TREE=sinks``).

1. Mutants
==========

``signoff run signoff/oruro_pgo.toml --only mutants`` (signoff 1.6d, 302 s)
gave the verdict of run 18 again:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 302 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

Its mutants folder has 67 command files: 51 proofs under ``prlimit
--cpu=20`` and 13 spread or set-aside steps under ``--cpu=40``, with
``patience = 10`` in the configuration. The proof log of each of the eleven
survivors is empty, as in run 18, so the row of ``signoff/pending`` keeps
its ``tool:`` reason and names this run too.

2. Clock balance after routing
==============================

The tree from the sink locations of run 18 is sized level by level at the
clock tree stage, on an estimate of its nets. Its best routed layout, I,
reached 380.7 ps of insertion at SS with 90.7 ps of skew, and the cause in
that run's record is twofold: the estimate read the long clock nets 20 to
50 ps short, and the sizes cannot slow the earliest sinks within the slew
limit. This attempt sizes the tree again after detailed routing, on the
routed design's own extraction, where no estimate stands between the sizes
and the arrivals.

The ``balance`` stage (``flow/clock_balance.tcl``, between the route and
ECO stages when ``CLOCK_TREE=sinks``) loads the SS views alone, since the
timer's arrival of a pin spans every corner loaded, and reads the route
stage's SPEF. It takes every register and SRAM clock pin of ``clk`` at its
arrival midway between early and late, as the clock report does, and sizes
the drivers, clock gates and leaf buffers below the taps, top down, each to
the size that brings the sinks below it furthest into a window of 310 to
362 ps at SS (a late miss weighs three times an early one; sizes that break
the 65 ps slew limit at a sink are left out). Three rounds settle the levels.
The nets of the resized cells are then routed again, the fill is placed
again and the layout is extracted. In its committed form a size is taken
only where it fits in the free sites to the right of the cell, which the
tree and route stages keep free beside each driver, gate and leaf buffer
(2,401 cells and 810.4 um2 on layout R), and the nets whose M1 and M2 wires
cross a resized cell are routed again as well; the rows below say which
form each layout had. The stage prints the spread of the sinks
before, after each round and after routing again; the figures below are
those lines (minimum, 99th percentile and maximum, in ps at SS).

Every layout starts from the same placement of the committed flow. Layout I
is run 18's database; the others were built here with ``make
CLOCK_TREE=sinks`` in build folders of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 30 20 20 30

   * - Layout
     - Tree stage change
     - Routed, route stage
     - Balanced, on the routed extraction
     - Routed again
   * - I
     - run 18's layout I; the stage's first form (sizes free, the resized cells' own nets routed again)
     - 290.3 / 370.8 / 380.2
     - 309.8 / 362.3 / 376.2
     - 310.2 / 364.5 / 376.5; 437 nets, routed clean in 80 s
   * - I
     - the same, branches and taps resized too
     - 290.3 / 370.8 / 380.2
     - 311.6 / 361.0 / 372.8
     - 308.7 / 406.8 / 414.6
   * - N
     - the committed tree of run 18 (layout M) without the half buffers
     - not routed: detailed routing stopped with 961 markers after its second round; all markers of its report lie at x = 250 to 300 um, y = 75 to 150 um
     -
     -
   * - O
     - N with the SRAM leaves of a tap behind one driver and every gate beside its tap
     - 299.9 / 395.5 / 413.9
     - 314.4 / 372.4 / 395.1
     - sizes free: not closed, 1,082 nets, 1,288 markers, 19,681 after three rounds
   * - O
     - the same, taps resized too
     - as above
     - 311.6 / 361.6 / 383.6
     - stopped at 1,402 markers
   * - O
     - the same, sizes only where they fit
     - as above
     - 314.4 / 393.8 / 415.7
     - not routed
   * - P
     - O with branches and taps at their largest size
     - stopped at the tree stage: tap outputs up to 312.3 ps against O's 296.5
     -
     -
   * - Q
     - O with a star estimate of the clock nets
     - stopped at the tree stage: balance target 444.1 ps
     -
     -
   * - R
     - O with room kept beside 2,401 clock cells (810.4 um2) for resizing in place
     - 301.0 / 394.8 / 412.4
     - 314.2 / 367.0 / 374.3
     - own nets only: not closed, 22,794 markers after three rounds; with the 2,346 nets crossing the resized cells: 0 markers, 315.6 / 369.9 / 401.0; with the 2,321 signal nets among them only: not closed, 23,279 markers

P's and Q's changes were taken out again, and the committed settings give
layout R's tree.

On layout I the first form of the stage took 240 cells to new sizes and
brought the spread from 290.3 to 380.2 ps to 310.2 to 376.5 ps, a skew of
66.3 ps against 89.9 (run 18's clock report on I's ECO database read 90.7
ps and 380.7 ps); the latest sinks, behind the pivot unit's gate and a slot part's
gate on one tap, are limited by that tap, whose gates are at their largest
size. Resizing the branches and taps as well brought the prediction to
372.8 ps, but routing their input nets again spoilt the tree: the net from
the centre came back with 89 um on M4 against 22 and 220 vias against 139,
and reached the far branches 35 to 40 ps later (read from the two databases
at SS). The committed stage therefore leaves branches and taps as they are.

Layout I comes from an earlier state of the tree script, which was not kept
(run 18, section 5), so the layouts built here start from the committed one.
Without the half buffers (N) the router did not close in the congested centre of the band;
with the SRAM leaves of a tap sharing a driver and the gates beside their
taps (O) it routed clean, but the tree stage's target, set on the
spanning-tree estimate, was 381.8 ps, and the routed sinks lay 20 ps later
than I's at the median (368.4 against 348.4 ps). The balance then brings
99% of the sinks into the window but leaves the sinks of the slowest taps
up to 395 ps. On O, and on R with room kept for the new sizes, routing the
resized cells' own nets again did not converge: a resized cell meets the M1
and M2 wires of other nets that crossed its sites. With those 2,346 nets
routed again too, R closed with no marker, but the routed spread came back
at 315.6 to 401.0 ps against the predicted 314.2 to 374.3: the latest
registers, behind a result part gate, now see 90 ps in their leaf buffer,
whose net came back longer. The crossing nets include 25 clock nets, which
the stage does not keep on their layers; with only the 2,321 signal nets
among them routed again, the router did not close (23,279 markers after
three rounds, and the extraction refused the layout's shorts), so the
committed stage routes the clock nets among them again as well.

No layout met 380 ps of insertion and 60 ps of skew together. The balance
after routing narrows the spread where its changes stay local (layout I),
but on the committed tree the routing of a few thousand nets again moves the
arrivals more than the balance gains. The insertion stays open in
``signoff/pending`` with this as its fifth attempt; the committed flow keeps
the tree of R16, and ``make CLOCK_TREE=sinks`` builds layout R's tree and
the balance stage. The ECO stage, the bus plan check, the clock report, the
sign-off and the hand-off views were not run on any of these layouts, and no
reviewer saw the balance stage, since it was not adopted. The sink spreads
come from the stage's own log, and the latest sinks and the centre net were
read from the databases with a script of this run's, not kept in the
project.

CI (``.ci/run`` with an empty HOME) passed all 13 steps on a clean clone of
commit e8918d8 in 20.4 minutes. Its build of the default flow gave a routed
DEF byte for byte equal to run 18's R16, and its routed design check the
same worst slack (+11.0 ps setup at SS, +11.6 ps hold at FF).

3. Before and after
===================

==================================  =====================  =====================
Figure                              Run 18                 Run 19
==================================  =====================  =====================
Verdict of the committed version    OPEN, mutants open     not run again (R16
                                                           unchanged)
Mutants, all / control              23 of 30 / 16 of 20    23 of 30 / 16 of 20
Survivors proved or set aside       0 (patience 10)        0 (patience 10)
Insertion at SS, sink tree, best    380.7 ps, 90.7 ps      376.5 ps, 66.3 ps
routed, with its skew               skew (layout I)        skew (layout I
                                                           balanced)
Insertion and skew, adopted         437.7 / 59.0 ps        437.7 / 59.0 ps (R16)
==================================  =====================  =====================
