..
   ---------------------------------------------------------------------------
   21_walk_ahead.rst : descriptor walk during the factor phase, layout R19
   ---------------------------------------------------------------------------

=====================================================================
Run 21: descriptor walk during the factor phase, layout R19
=====================================================================

The stream of run 20 kept its rounds from waiting on the block map inside
the counted window, but a column's first round waited until the descriptor
queue was full or the column's walk was over, since the walk only started
with the stream. Every job then took longer than on the design before that
change (commit ``7517410``). This run starts the walk with the column's
factor phase, adds the job-length bound to the rate test, builds the design
again (layout R19, with a skew trim in the ECO stage) and runs the whole
sign-off.

1. Cause
========

``pgo_seq_fac`` started the stream's walk and its preparation with one
pulse after the panel solves, and the walk shared the map port with the
factor sequencer only by never running at the same time. The register
``primed`` held the first round back until the queue was full or the walk
over. The new full-rate jobs of ``make update-rate`` (AXI at full rate and a
fixed latency of 4 cycles, so that the timing repeats) give these job lengths
on the RTL of commit ``0f68fda`` against the figures of ``7517410``
(``tests/update_rate/reference.txt``):

========  ============  ===========  ===========  ========
Bench     Case          7517410      0f68fda      Change
========  ============  ===========  ===========  ========
2 lanes   rate_p24      476,769      477,188      +419
2 lanes   rate_p26      577,555      578,007      +452
2 lanes   rate6_p10     73,490       73,649       +159
2 lanes   rate6_p12     104,150      104,359      +209
2 lanes   rate6_p14     142,213      142,465      +252
2 lanes   workload      164,259      164,612      +353
6 lanes   rate_p24      209,039      213,430      +4,391
6 lanes   rate_p26      249,275      254,146      +4,871
6 lanes   rate6_p10     38,628       39,577       +949
6 lanes   rate6_p12     52,767       54,206       +1,439
6 lanes   rate6_p14     69,731       71,679       +1,948
6 lanes   workload      85,315       86,762       +1,447
========  ============  ===========  ===========  ========

All 12 full-rate jobs fail the new bound on that RTL; the five rate jobs
with back-pressure pass, as they check the rate only.

2. Fix
======

``pgo_seq_fac`` pulses ``walk_go`` as it reads a column's diagonal word, so
the walk runs while the diagonal and panel blocks are factored. The
sequencer keeps the map port (``map_hold``) in the cycle in which it decides
to read and in the next, when its request is on the bus, so that no answer
of the walk lands in the cycle after its own, when its states read
``map_data``. An RTL assertion checks that; with the second term removed
from ``map_hold`` it fails in the workload job at two lanes. The
sequencer now takes its answers by a three-cycle tag, as the walk and the
seek already did. ``primed`` is gone, so the preparation starts with the
stream.

``make update-rate-probe`` (``tests/update_rate/walk_probe.sh``) adds
simulation-only displays to a copy of the RTL and runs the 17 jobs of
``make update-rate``. In every column of every job the queue was full or the
walk over when the stream started, the first round started 20 cycles after
the stream at two lanes and 28 at six in every column, and the preparation
never found the queue empty:

.. code-block:: text

   full_built_rate_p26: phase by c 1:1072 2:1611 3:2150 ... 24:13469; fill 56; ahead 25 of 25; first 20 to 20; waits 0
   full_lanes6_rate_p26: phase by c 1:568 2:759 3:950 ... 24:4961; fill 284; ahead 25 of 25; first 28 to 28; waits 0
   full_lanes6_workload: phase by c 1:568 2:759 3:950 4:1141 5:1332 6:1523; fill 196; ahead 17 of 17; first 28 to 28; waits 0

The phase from the walk's start to the stream's start is 539c + 533 cycles
at two lanes and 191c + 377 at six for a column of c entries, the same in
every job, which section 5.4 of the specification sets against the walk's
worst fill time.

``make update-rate`` on the new RTL (17 of 17 pass, every job at 216.00
lane-cycles an update):

========  ============  ===========  ===========  ========
Bench     Case          7517410      New          Change
========  ============  ===========  ===========  ========
2 lanes   rate_p24      476,769      476,345      -424
2 lanes   rate_p26      577,555      577,083      -472
2 lanes   rate6_p10     73,490       73,336       -154
2 lanes   rate6_p12     104,150      103,967      -183
2 lanes   rate6_p14     142,213      141,993      -220
2 lanes   workload      164,259      163,966      -293
6 lanes   rate_p24      209,039      208,554      -485
6 lanes   rate_p26      249,275      248,728      -547
6 lanes   rate6_p10     38,628       38,459       -169
6 lanes   rate6_p12     52,767       52,547       -220
6 lanes   rate6_p14     69,731       69,470       -261
6 lanes   workload      85,315       85,027       -288
========  ============  ===========  ===========  ========

The 256-pose job of ``make full-job`` stays bit-exact with UPD_COUNT 1,729
and UPD_CYCLES 186,732, and takes 1,815,829 cycles (1,820,176 on
``7517410``, 1,825,207 on ``0f68fda``). The ten bench runs pass, with
coverage 17 of 17 items. The workload job at three to five lanes, built with
``DESIGN_LANES``, still gives 72.00, 54.71 and 44.75 cycles an update.
Synthesis gives 86,827 cells, 30,749 of them registers (R18: 86,683 and
30,744).

3. Layout R19
=============

The flow ran again from synthesis on a clean checkout of ``6a41d39`` (CI,
14 of 14 steps passed in 24 minutes). The tree stage estimated 28.2 ps of
skew at SS; the route stage ended with setup at -11.4 ps and 67.5 ps of skew
at SS. One ECO round (1,293 cells added, 244 resized, 2,883 nets routed
again) left no slew miss and setup at +9.2 ps. ``make clock-report`` on that
database missed the skew target as well as the insertion:

.. code-block:: text

   SS     propagated   30472     366.6     434.1     67.5     123.0 FAIL insertion over 380.0 ps, skew over 60.0 ps

Only two sinks lay before 375.4 ps: ``u_axi.fifo_head[2]`` and
``fifo_head[3]``, each alone on an SLVT leaf buffer of the south-west tap,
at 366.6 ps. The skew from 375.4 ps to the latest sink is 58.7 ps. The ECO
stage now trims the skew after its repair rounds (commit ``b97fef1``): a
leaf buffer whose flops all arrive more than 56 ps before the latest sink
takes the next slower threshold flavor of the same cell, which keeps
footprint and pins, so nothing is placed or routed again. Its flops must
keep 15 ps before the latest sink, 25 ps of setup slack and 20 ps of hold
slack. Leaf buffers that also drive SRAM clock pins are left, since a later
SRAM clock takes hold slack from the SRAM inputs, where the worst hold path
of R18 lay:

.. code-block:: text

   eco skew: pass 1: sinks 366.6 to 434.1 ps at SS, skew 67.5 ps
   eco skew: clkbuf_leaf_21_clk_tap_south_west23510 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   eco skew: clkbuf_leaf_22_clk_tap_south_west23510 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   eco skew: clkbuf_leaf_23_clk_tap_south_west23510 BUFx4_ASAP7_75t_SL to BUFx4_ASAP7_75t_L
   eco skew: pass 2: sinks 370.2 to 434.1 ps at SS, skew 63.9 ps
   eco skew: clkbuf_leaf_22_clk_tap_south_west23510 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
   eco skew: clkbuf_leaf_23_clk_tap_south_west23510 BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R
   eco skew: pass 3: sinks 375.4 to 434.1 ps at SS, skew 58.7 ps


The port buffer step then buffered ``rst_n`` as on R18 (commit ``b97fef1``).

4. Sign-off of b97fef1 and the long input ports
===============================================

``make signoff`` on a clean checkout of ``b97fef1`` (empty build folder) gave
the routed DEF above and ended SIGNOFF OPEN: 26 passed, mutants open (23 of
30, the same survivors as run 20 under new numbers 1, 6, 7, 11, 17, 20 and 29;
control 90, 95, 98 and 108; each survivor's proof again ran under
``prlimit --cpu=20`` with an empty log). Own checks passed 8 of 10: the clock
report missed the insertion (434.1 ps at SS, skew 58.7 ps within its target),
and the hand-off check failed on the timing models at SS and TT:

.. code-block:: text

   FAIL SS models    872 port slacks, 6 beyond 12 ps of the flat design (largest difference 15.1 ps)
        ring_in_data[6] setup: model 4301.80 ps, flat 4316.86 ps, -15.06
   FAIL TT models    872 port slacks, 5 beyond 12 ps of the flat design (largest difference 13.9 ps)

``ring_in_data[4]`` to ``[6]`` ran 110 um from the west edge pins to their
first buffers behind 18 fF of wire, which the model lumps at the pin. The
port buffer step now also buffers, beside its pin, every input whose
farthest load lies more than 100 um away (commit ``185301c``): it buffered
``ring_in_data[0]``, ``[1]`` and ``[3]`` to ``[7]`` and routed 16 nets again,
with setup +9.2 ps, hold +15.6 ps, no marker and the clock figures unchanged.
This is layout R19 as handed off (125,884 cells).

5. Sign-off of 185301c
======================

``make signoff`` ran on a clean checkout of ``185301c`` with a copy of the
build folder of a CI clone in which the ECO stage had run with the same
scripts, so make found every stage up to date by content and the GDS and
every check ran. CI on another clean checkout of ``185301c`` with an empty
build folder passed 14 of 14 steps beside it and gave the same routed DEF
(sha256 7d1354f9...). The verdict:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1206 s
   PASS  routing      5 of 5 items passed, 7336 s
   SIGNOFF OPEN oruro_pgo (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Figures of the run (``runs/signoff.csv``): setup +24.3 ps at SS, hold
+12.9 ps at FF, 299.4 mW at TT, IR drop 1.15% VDD and 1.57% VSS, 86,781
synthesized cells in the sign-off's count. Own checks passed 9 of 10: the
clock report misses the insertion (434.1 ps at SS, 336.7 TT, 285.7 FF; skew
58.7, 50.9 and 47.7 ps), and equivalence, scan shift (16 chains), the reset
test, bus plan (91 of 91, worst +71.8 ps), floorplan (55.8% placed), routed
design, bank latencies, the 256-pose job (JOB_CYCLES 1,815,829) and the
hand-off check (models within 6.0 ps at SS and 5.8 ps at TT) pass.
