..
   ---------------------------------------------------------------------------
   08_clock_gate_clones.rst : clock gate clones and clock net layers
   ---------------------------------------------------------------------------

=================================================
Run 08: clock gate clones and clock net layers
=================================================

R10 is the flow's run on the placement of the current grid. It misses both
clock targets at SS: insertion 446.6 ps from the corner pin against 380, and
skew 67.0 ps against 60. Run 07 named two causes. The leaf structure below the
462 clock gates is deep, and routing was said to add 58 ps of insertion and
30 ps of skew over the tree-stage estimate, because the clock nets are not
routed on the layers whose values the estimate takes. Both were attacked from
the R10 placement, which every attempt below shares (its database hash did not
change when the stages before the tree ran again).

The clock report now splits the clock path of the latest register into the
parts of the budget in section 9.6 of the specification: trunk (pin to the
branch buffer input, port driver included), H-tree (to the tap output), tap
to gate, gate, and behind the gate. Every figure below is from
``make clock-report``, on the tree-stage database with the placement estimate
or on the routed database with its SPEF.

1. Measurement
==============

The figures of run 07 compared the tree stage of the flow's own stage summary
with the routed clock report. The same R10 tree, read afresh by the clock
report, gives 444.0 ps at SS where the stage summary of the tree stage gave
394.4 ps. A fresh session with both corners loaded also reads 444.0 ps, so the
difference lies in the tree-stage session itself, and its cause was not
found. After routing the two agree (446.6 ps). Routing therefore adds
2.6 ps at the latest register and takes 35.0 ps off the earliest, so it widens
the skew from 29.6 to 67.0 ps but hardly moves the insertion. The trunk comes
out 21.5 ps faster routed than estimated, and the part below the tap 24.2 ps
slower. The clock report gives these parts for R10 at the tree stage and
routed (sink names shortened).

.. code-block:: text

   corner   trunk  H-tree tap-gate    gate  behind   above  behind sink
   SS       182.7    50.5     0.0     0.0   210.7       0       8 u_rhs_mem.g_macro[2]...
   SS       161.2    50.4   139.2    25.0    70.7       3       2 u_array.g_collect_row[2]...

The routed R10 clock nets below the taps were measured by layer in the DEF.
The nets that reach registers (79,500 um) lie 13% on M2, 31% on M3, 28% on
M4, 14% on M5 and 14% on M6 and M7. The clock nets that reach no register
(59,100 um) lie 97% on M6 and M7.

2. Attempts
===========

A. The tree builder's own copying of clock gates, with no other change. It
   made 838 copies, cut its buffers from 3,245 to 2,427 and the skew at the
   tree stage from 29.6 to 23.5 ps, but left up to 670 registers behind one
   gate and two buffer levels above and three behind the gate. Insertion at
   SS fell by 3.9 ps only, and routed it ended 1.7 ps above R10, with the
   SRAM clock pins 8.8 ps earlier than the earliest flop.

B. Clones by location, in the tree stage script. The registers of each gate
   are split at the median of the longer side of their box until every part
   holds at most 24 registers, and every part beyond the first gets a copy of
   the gate (``ICGx4_ASAP7_75t_SL``, the same clock, enable and scan enable)
   at its centre. Three forms were built:

   * B1, 932 clones, the builder building behind every gate. The builder
     still put buffers behind each clone and four levels above it, and the
     insertion rose to 452.6 ps.
   * B2, 932 clones, each gate driving its registers on its own net, which the
     builder leaves as it is. Most parts were wider than 20 um (with that
     limit the count of clones rose to 3,278), so the latest gate took
     78.4 ps and its net 115.1 ps, and the skew rose to 107.4 ps.
   * B3, the parts also held within 20 um on each side: 3,278 clones, 1,058
     builder buffers. Insertion 433.0 ps at the tree stage, 11.0 ps below R10,
     and skew 33.7 ps. The latest sinks are now the SRAM clock pins, five
     buffers below the tap, and the clock gates sit three or four buffer
     levels below the tap, because the builder still spans each quadrant with
     a tree of fanout 2 to 7 at the top.

   B3 was routed with the clock net layers of attempt C1: 453.0 ps and 65.3 ps
   routed, with the worst path through four buffers of 47 ps each between tap
   and gate. Its routed netlist did not prove equal to the RTL: the
   equivalence check (``make equiv`` with a budget of 900 s) ended without an
   answer, having found no relation between the registers.

C. Clock net layers. Every clock net below the taps was held to one layer pair
   by the router's per-net layer setting, and the builder's placement estimate
   was given the same pair.

   * C1, M6 and M7 on the R10 tree. The detailed router took 15.5 minutes
     against 2.0 for R10, most of them on clock nets, and the skew rose to
     81.1 ps.
   * C2, M4 and M5, with the tree estimate on M4 and M5. The builder placed
     a tree with the same 3,245 buffers and latency range as R10, so it does
     not balance with the flow's clock wire values. Routed, the skew rose to
     79.9 ps and hold at FF failed by 4.2 ps.

3. Results
==========

Insertion is the latest register or SRAM clock pin from the corner pin, and
skew is the spread of the clock arrival over them, both midway between early
and late arrival. The parts are those of the latest sink at SS. The tree
stage compares as follows.

=====================  ===========  ===========  ===========
Tree stage             R10          A            B3
=====================  ===========  ===========  ===========
Insertion SS (ps)      444.0        440.1        433.0
Insertion TT (ps)      355.9        352.8        351.3
Insertion FF (ps)      311.4        307.6        310.5
Skew SS (ps)           29.6         23.5         33.7
Skew TT (ps)           25.5         22.8         32.8
Skew FF (ps)           29.3         24.9         38.1
Trunk (ps)             182.7        182.7        183.0
H-tree (ps)            50.5         50.4         54.7
Tap to gate (ps)       0.0          70.6         0.0
Gate (ps)              0.0          17.8         0.0
Behind the gate (ps)   210.7        118.6        195.4
Cells                  120,935      120,889      120,186
Clock gates            462          1,295        3,740
Builder buffers        3,245        2,427        1,058
=====================  ===========  ===========  ===========

A part of 0.0 before the gate means that the latest sink is behind no gate,
and its whole way from the tap is counted behind the gate. The routed runs
compare as follows. Setup at SS and hold at FF are the route stage's own
reports, in which R9 read +25.4 and +11.9 ps by check-route.

=====================  ===========  ===========  ===========  ===========  ===========
Routed                 R10          A            B3           C1           C2
=====================  ===========  ===========  ===========  ===========  ===========
Insertion SS (ps)      446.6        448.3        453.0        477.8        463.4
Insertion TT (ps)      345.5        348.8        353.5        376.6        367.9
Insertion FF (ps)      292.9        298.4        305.2        323.5        318.1
Skew SS (ps)           67.0         69.2         65.3         81.1         79.9
Skew TT (ps)           55.1         54.8         52.5         70.9         71.9
Skew FF (ps)           49.1         53.9         50.2         65.2         67.6
Trunk (ps)             161.2        163.7        178.1        177.8        158.3
H-tree (ps)            50.4         50.9         56.1         53.6         48.1
Tap to gate (ps)       139.2        130.0        188.1        126.8        115.1
Gate (ps)              25.0         20.3         29.0         24.0         18.6
Behind the gate (ps)   70.7         83.4         1.7          95.6         123.2
Routing at SS (ps)     +2.6         +8.2         +20.0
Setup SS (ps)          +42.4        +39.1        +20.0        +30.6        +29.8
Hold FF (ps)           +6.0         +3.2         +8.4         +3.6         -4.2
Router DRC markers     0            0            0            0            0
Cells                  136,797      137,293      134,313      137,761      139,617
=====================  ===========  ===========  ===========  ===========  ===========

The routing row is the change of the latest arrival from the tree stage. C1
was routed from the R10 tree. The tree-stage figures of C2 were not taken
with the clock report.

4. Conclusion
=============

Neither cause yields to these changes. Clones by location cut the insertion
at the tree stage by 11 ps and no more, because the builder still sets four
or five buffer levels of 35 to 47 ps between the tap and the registers to
span a quadrant. Holding the clock nets to the layers of the estimate made
the routed skew worse on both layer pairs. The skew that routing adds comes
from registers that arrive earlier than estimated, and no layer pair reduced
it. Meeting the budget needs every register within two buffer levels of a
tap, which the builder did not reach with four taps and clones, nor with
sixteen taps (run 07). None of the attempts went into the flow. The budget of section 9.6 of the specification
now gives each part its measured figure. The trunk, H-tree and gate meet
their parts, and between tap and register the latest path takes 234.9 ps
against 140.

Not checked: the routed scan shift of the clones was not run, since none was
adopted. The tree-stage figures of C2 were not taken. The sign-off's clock and
slack checks were started on the routed B3 layout and stopped after 41
minutes, before they gave a verdict.
