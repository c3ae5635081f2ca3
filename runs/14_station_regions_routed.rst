..
   ---------------------------------------------------------------------------
   14_station_regions_routed.rst : station regions at eight threads, ECO rounds
   ---------------------------------------------------------------------------

==========================================================
Run 14: station regions at eight threads and the ECO rounds
==========================================================

1. Cause
========

Run 13, form C, held the bank stations near their banks during global
placement. Routed, it passed all 91 bus plan segments and met the skew target
at every corner, but it was placed with four threads and its ECO stage left
four slew misses. All four lie on the paths from the west ring inputs to the
ring node, which sits east of the centre beside the CSR file. The worst,
744.9 ps against 320 ps, was at a buffer that the ECO's slew repair had added
on ``ring_in_data[8]``. Its input net spans 48 um, and the ECO's reroute took
it 223 um round the congested centre band (x 240 to 300 um, y 80 to 180 um),
where 10,007 of the route stage's 11,095 congestion markers lie.

2. Changes
==========

R14 is the flow with ``station_regions`` on, at the flow's eight threads. Its
placed DEF and its tree-stage DEF are byte for byte equal to those of form C,
which were made with four threads.

The ECO stage was changed twice, each time from R14's routed database:

A. A second round. After the first round's routing the stage extracts the
   design, and where slew misses remain it runs the slew repair and the hold
   repair again and routes the changed nets once more. Two misses were left.
   The worst, 614.1 ps, was again on a new ring input net of 25 um that the
   router took 222 um round the band.

B. As A, with each net that the second round routes again held to 1.5 times
   its pins' box plus 10 um (a hook of the router, ``tools/pnr_hooks.tcl``).
   Such nets are routed first. The same ring input net was routed with 28.3 um
   of wire, and no slew miss was left. This form is in the flow.

On R13 the first round leaves no slew miss, so the second round is skipped
there.

3. Results
==========

Slack and DRC are from ``make check-route`` (the flow's extraction), the bus
plan from ``make bus-plan`` and the clock figures from ``make clock-report``,
all on the ECO stage's database and SPEF. The R13 column is the closing
database of run 12. Column 1 is R14 with the ECO stage of R13.

======================================  ==========  ==========  ==========  ==========
Figure                                  R13         R14, 1      R14, A      R14, B
======================================  ==========  ==========  ==========  ==========
ECO rounds                              1           1           2           2
Max slew misses after the ECO           0           4           2           0
Worst slew (ps, limit 320)              <= 320      744.9       614.1       <= 320
Setup SS / hold FF (ps)                 +5.9/+13.4  +11.5/+16.1             +11.5/+16.1
Router DRC markers                      0           0           0           0
Bus plan segments passing               68          91                      91
Skew SS / TT / FF (ps)                  75.9/60.1/  54.2/51.5/              54.2/51.5/
                                        52.9        51.4                    51.4
Insertion SS (ps)                       482.6       439.3       439.3       439.3
Cells, ECO stage                        129,890     129,337     129,426     129,426
======================================  ==========  ==========  ==========  ==========

.. code-block:: text

   eco round 1: 1111 cells added, 250 resized, 0 moved, 2610 nets to route again
   eco round 2: 4 slew misses after round 1
   eco round 2: 89 cells added, 10 resized, 0 moved, 197 nets to route again
   route check: 8 passed, 0 failed
   bus-plan: PASS, 91 segments
   SS     propagated   30194     385.1     439.3     54.2     112.9 FAIL insertion over 380.0 ps

The second round also added 86 hold buffers, since the first round's hold
repair had timed the rerouted nets by estimate. The latest register at SS is
in the FMA array's register file, with 123.9 ps from the tap to its gate and
81.8 ps behind the gate, three buffer levels above the gate and two below.

4. Open points
==============

* The insertion at SS stays 59.3 ps over the 380 ps target.
* Forms 1 and A were not run through the hand-off checks or the sign-off. The
  ECO of form B was run with four threads. The release run (run 15) built the
  flow with eight threads from a clean checkout, and its routed DEF is byte
  for byte equal to that of form B.
* The whole sign-off of run 15 found the VDD IR drop at 3.06%, over the 3%
  limit, at a row end beside a macro where two clock leaf buffers of R14 sit
  (R13: 1.15%).
* The congested centre band is unchanged, since the placement is that of run
  13, form C. Only the nets that the ECO routes again are held to a length.
