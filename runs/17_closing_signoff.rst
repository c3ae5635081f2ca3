..
   ---------------------------------------------------------------------------
   17_closing_signoff.rst : whole sign-off of R16, the grid fed at every rail end
   ---------------------------------------------------------------------------

=============================================
Run 17: whole sign-off of R16
=============================================

``make signoff`` ran once on a clean clone of commit dac4e90 with an empty
build folder. It built the whole flow (synthesis to the ECO stage and the
GDS), ran ``signoff run signoff/oruro_pgo.toml --record -j 12`` in both
modes, func and shift, and then the project's own checks. The layout is R16:
the floorplan, placement and tree of R14 with the grid of commit ed53b3f,
routed and mended by the ECO stage again. The flow took 19 minutes (14:14 to
14:33 by the file times of the build), the sign-off 6,434 s to its last
check, and the own checks 7 minutes. The sign-off took about half the time
of run 15's (11,934 s), on another machine.

1. The grid
===========

The grid stage found the same rail end as the check of run 16 and built the
grid again round one macro only:

.. code-block:: text

   grid: VDD, 805 rail pieces, 11962 feeds, rail ends up to 12.42 um from a feed
   grid: VSS, 808 rail pieces, 11138 feeds, rail ends up to 10.53 um from a feed
   grid: VDD rail at y 220.590 um ends at x 316.44 um, its nearest feed at x 328.86 um, 12.42 um away
   grid: built again with a halo of 1.0 um in y round ^u_blkmap.g_macro..3...u_sram.u_ram$
   grid: VDD, 805 rail pieces, 11963 feeds, rail ends up to 5.13 um from a feed
   grid: VSS, 808 rail pieces, 11138 feeds, rail ends up to 10.53 um from a feed
   grid: M6 pads up to 0.510 um, 0 over 0.64 um
   grid: 0 rail ends further than 10.80 um from a feed

The grid stage's DEF holds 3,577 VDD stacks of five cuts a level from M5 to
M8 (17,885 cuts) and 3,292 VSS stacks, counted from its special nets; the M5
to M8 grid is that of R10 to R14. The placed picture drawn from this build is
byte for byte the committed picture of R14 (run 15), so placement did not
move.

2. Routing and the ECO
======================

Detailed routing converged: 0 markers after the fourteenth optimization
iteration, 11 minutes of wall time at eight threads, so the new step that
routes the nets of leftover markers again (commit dac4e90) had nothing to do
and has not yet run on a real marker. The route stage read setup at -11.0 ps
at SS and hold at 0.0 ps with its own extraction; the ECO stage's first round
added 709 cells and resized 136, its second round found no slew miss, and it
ended with 0 markers and 128,718 cells.

3. Sign-off
===========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 76 s
   PASS  bench        14 of 14 items passed, 91 s
   PASS  design       14 of 14 items passed, 123 s
   PASS  coverage     17 of 17 items passed, 198 s
   PASS  equiv        6 of 6 items passed, 246 s
   PASS  placement    4 of 4 items passed, 248 s
   PASS  rtl          6 of 6 items passed, 466 s
   PASS  grid         7 of 7 items passed, 473 s
   PASS  crossings    5 of 5 items passed, 660 s
   PASS  gatesim      20 of 20 items passed, 684 s
   PASS  lvs          7 of 7 items passed, 731 s
   OPEN  mutants      1 of 2 items passed, 952 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); [open: ... signoff/pending]
   PASS  drc          3 of 3 items passed, 1457 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  macros       15 of 15 items passed, 3035 s
   PASS  power        4 of 4 items passed, 3450 s
   PASS  electrical   13 of 13 items passed, 3808 s
   PASS  parasitics   3 of 3 items passed, 3811 s
   PASS  slack        36 of 36 items passed, 3815 s
   PASS  corners      11 of 11 items passed, 3816 s
   PASS  exceptions   3 of 3 items passed, 5383 s
   PASS  constrained  19 of 19 items passed, 5383 s
   PASS  clocks       16 of 16 items passed, 5384 s
   PASS  sdc          21 of 21 items passed, 5384 s
   PASS  ir           2 of 2 items passed, 5914 s
   PASS  routing      5 of 5 items passed, 6434 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN oruro_pgo (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed except the mutant score, which stands open in
signoff/pending as before (the same 7 survivors of 30, and 16 of 20 in
control logic). The sign-off is therefore OPEN, not PASS.

3.1 Static IR drop
------------------

Both rails passed. The sign-off's own logs give:

.. code-block:: text

   VDD  Worstcase IR drop: 8.02e-03 V   Percentage drop  : 1.15 %
   VSS  Worstcase IR drop: 1.25e-02 V   Percentage drop  : 1.78 %

The worst VDD point is the block map SRAM ``u_blkmap.g_macro[1]`` at its M1
supply pin, (309.72, 243.43 um), as in R10 and R13. The worst VSS point is
the west end of the VSS rail at y 220.32 um, beside the block map SRAM, under
the same clock leaf buffer as the VDD miss of run 15 and one rail below it:

.. code-block:: text

   u_blkmap.g_macro\[1\].u_sram.u_ram,VDD,M1,309.7200,243.4320,0.691979
   clkbuf_leaf_80_clk_tap_north_east23236,VSS,M1,316.8720,220.3200,0.012491

The grid stage puts every VSS rail end within 10.53 um of a feed; its log
does not say which rail end that figure belongs to. The SRAM power is the specification's
estimate per macro, so both figures are estimates.

3.2 Slack
---------

The worst slack of each check, in ps, from the sign-off's reports:

=======  ==============  =============  ==============  =============
Corner   func setup      func hold      shift setup     shift hold
=======  ==============  =============  ==============  =============
SS       +20.5           +48.7          +6,109          +48.7
TT       +166.6          +25.6          +6,285          +25.6
FF       +223.4          +7.9           +6,371          +7.9
=======  ==============  =============  ==============  =============

The worst func setup path at SS runs from the crossbar's north data register
``u_xbar.north_data[141]`` through four repair buffers into the write data
station of bank 0, ``u_store.g_north[0].u_bank.command_wdata[141]``. The
launch clock arrives at 453.3 ps through the north-east tap and the
crossbar's gate, the capture clock at 373.3 ps through the north-west tap
and the bank's command data gate.

.. code-block:: text

   0.4533 ^ u_xbar.north_data[141]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   1.1299 ^ u_store.g_north[0].u_bank.command_wdata[141]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.2063 ^ u_store.g_north[0].u_bank.command_wdata[141]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0250    clock uncertainty
   0.0198    clock reconvergence pessimism
  -0.0505    library setup time
   1.1505    data required time
   0.0205    slack (MET)

The worst hold path at FF, in both modes, is the scan input ``scan_in[2]``
into the SI pin of ``u_array.delay_row[1][3]``, the first register of a
chain. The port's minimum input delay of 0 ps counts from the reference
register's clock (266.1 ps at FF), and the chain's first register is
clocked 41.5 ps later through the south-east tap.

.. code-block:: text

   0.2661 ^ u_store.g_north[4].u_bank.read_data[80]$_SDFF_PP0_/CLK (reference)
   0.3223 v u_array.delay_row[1][3]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   0.3076 ^ u_array.delay_row[1][3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.0080    clock uncertainty
  -0.0011    library hold time
   0.0079    slack (MET)

The next hold paths at FF are ``m_axi_rdata[71]`` at +12.7 ps and the write
data stations of bank 8 into their SRAM at +12.8 ps. The worst shift setup
path at SS is a ring input, ``ring_in_data[3]`` into
``u_ring_node.in_data[3]``, with 6.11 ns to spare in the 10 ns period. The
flow's own extraction (check-route) read setup at +11.0 ps and hold at
+11.6 ps on the same database, so sign-off read setup 9.5 ps better and hold
3.7 ps worse.

4. Project checks
=================

The project's own checks ran after the sign-off in the same ``make signoff``.

=================================  ==============================================
Check                              Result
=================================  ==============================================
equiv                              proved equal to the RTL
scan-shift-routed                  pass, 16 of 16 chains
xprop                              pass, 9 of 9 control outputs known
clock-report                       fail, insertion 437.7 ps at SS against 380;
                                   skew 59.0, 54.7 and 52.8 ps at SS, TT, FF
bus-plan                           pass, 91 of 91 segments, worst +11.0 ps
check-floorplan                    pass, placed utilization 55.7%
check-route                        pass, 8 of 8, setup +11.0 ps SS, hold
                                   +11.6 ps FF, 0 router DRC markers
store-latency                      pass, L_RD 5 and L_WB 4 in all 12 banks
full-job                           pass, 256 poses bit-exact, 1,820,176 cycles,
                                   interval 108.0
handoff-check                      pass, abstract 6 of 6, models 9 of 9 (4.9 ps
                                   largest difference), netlist proved equal
=================================  ==============================================

.. code-block:: text

   signoff: own checks 9 passed, 1 failed

The clock report's parts of the latest sink's insertion at SS, in ps:

.. code-block:: text

   corner   trunk  H-tree tap-gate    gate  behind   above  behind sink
   SS       158.6    49.7   113.1    20.5    96.0       3       2 u_array.g_collect_row[5].g_collect_elem[1].collect_reg[4]$_DFF_P_/CLK
   TT       121.4    37.2    90.7    15.1    76.2       3       2 u_array.g_collect_row[5].g_collect_elem[1].collect_reg[4]$_DFF_P_/CLK
   FF       102.2    30.8    79.1    12.1    65.1       3       2 u_array.g_collect_row[5].g_collect_elem[1].collect_reg[4]$_DFF_P_/CLK
   clock gates 462, at most 675 sinks behind one

The routing level is the change from the tree stage's estimate to the routed
layout. ``make clock-report`` was run again after the sign-off on this
build's tree-stage database (``CLOCK_DB=build/flow/cts/cts.odb``, placement
estimate of the wires), and gives, in ps:

=======  ==================  ==================  ===============  ============
Corner   Tree stage min/max  Routed min/max      Latest, routing  Skew, tree
                                                                  to routed
=======  ==================  ==================  ===============  ============
SS       396.4 / 423.0       378.7 / 437.7       +14.7            26.6 to 59.0
TT       313.5 / 340.0       285.9 / 340.6       +0.6             26.6 to 54.7
FF       267.7 / 298.3       236.5 / 289.3       -9.0             30.6 to 52.8
=======  ==================  ==================  ===============  ============

At the tree stage the latest sink is an RHS memory SRAM's clock pin, which
sits behind no clock gate; routed, it is a collect register of the FMA array.
Routing makes the earliest sinks 17.7 to 31.2 ps earlier and so raises the
skew by 22.2 to 32.4 ps, while the latest arrival moves by less than the
routing budget of 20 ps at each corner.

The routed cells of R16 by class (``make cell-growth``, run on this build
after the sign-off) are listed below. Growth is counted without fill; the
hold buffers are split by what they stand in front of.

.. code-block:: text

   synthesized cells          86004
   class                      cells of growth
   logic                      84955     -2.1%
   tap                         8038     15.8%
   clock_tree                  2847      5.6%
   hold                       17354     34.2%
   repair                     23603     46.5%
   port                           5      0.0%
   growth without fill        50798

   hold buffers before        cells
   SRAM wd_in                  4318
   flop SI                     3368
   flop D                      1337
   logic gate                  7932
   other (SRAM addr, ce, we;    399
   several loads)

5. Before and after
===================

=================================  ====================  ====================
Figure                             Run 15 (R14)          Run 17 (R16)
=================================  ====================  ====================
Verdict                            FAIL (ir), mutants    OPEN, mutants open
                                   open
IR drop VDD / VSS                  **3.06%** / 2.12%     1.15% / 1.78%
Setup SS / hold FF (ps)            +23.0 / +13.7         +20.5 / +7.9
Shift setup SS (ns)                +6.12                 +6.11
Power (mW)                         299.1                 299.1
Skew SS (ps)                       54.2                  59.0
Insertion SS (ps)                  **439.3**             **437.7**
Bus plan worst segment (ps)        +16.5                 +11.0
Routed cells, ECO stage            129,426               128,718
Model difference (ps)              4.9                   4.9
Mutants                            **23** of 30          **23** of 30
=================================  ====================  ====================

The grid change took the VDD drop from 3.06% to 1.15% and the VSS drop from
2.12% to 1.78%. Setup, hold, skew and the bus plan's worst segment moved
with the new routing, each within its limit; the skew at SS, 59.0 ps, has
1.0 ps left against 60. The tree stage and its settings are those of R14, so
the insertion stays over the target.

6. What this run did not cover
==============================

The power and the IR drop are estimates, since the SRAMs' power is the
specification's figure per macro, and the activity comes from a simulation
without cell delays. ``signoff run --release`` was not run, because the
mutant score is open. The DRC deck ran on 287 of the die's 1,431 windows,
drawn by the sign-off's default seed. The SoC clock latency window is the
block's figure and has not been agreed with the SoC owner.
