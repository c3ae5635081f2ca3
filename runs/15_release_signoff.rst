..
   ---------------------------------------------------------------------------
   15_release_signoff.rst : release run of R14 from a clean checkout
   ---------------------------------------------------------------------------

==========================================
Run 15: release run of R14
==========================================

``make signoff`` ran once on a clean clone of commit 3472a79 with an empty
build folder. It built the whole flow (synthesis to the ECO stage and the
GDS, R14), ran ``signoff run signoff/oruro_pgo.toml --record -j 12`` in both
modes, func and shift, and then the project's own checks. The flow took
28 minutes and the sign-off 3 hours 19 minutes (11,934 s to the last check). The routed DEF of this
build is byte for byte equal to that of run 14, form B, whose ECO ran with
four threads.

1. Sign-off
===========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  design       14 of 14 items passed, 107 s
   PASS  structure    7 of 7 items passed, 123 s
   PASS  bench        14 of 14 items passed, 155 s
   PASS  coverage     17 of 17 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 368 s
   PASS  rtl          6 of 6 items passed, 887 s
   PASS  gatesim      20 of 20 items passed, 1012 s
   OPEN  mutants      1 of 2 items passed, 1080 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); [open: ... signoff/pending]
   PASS  drc          3 of 3 items passed, 2712 s
           note: the deck ran on 287 of the die's 1431 windows; --seed draws others
   PASS  crossings    5 of 5 items passed, 4106 s
   PASS  lvs          7 of 7 items passed, 4393 s
   PASS  grid         7 of 7 items passed, 4839 s
   PASS  electrical   13 of 13 items passed, 5920 s
   PASS  parasitics   3 of 3 items passed, 5938 s
   PASS  slack        36 of 36 items passed, 5951 s
   PASS  corners      11 of 11 items passed, 5951 s
   PASS  placement    4 of 4 items passed, 7925 s
   PASS  power        4 of 4 items passed, 8630 s
   PASS  exceptions   3 of 3 items passed, 10274 s
   PASS  constrained  19 of 19 items passed, 10276 s
   PASS  clocks       16 of 16 items passed, 10276 s
   PASS  sdc          21 of 21 items passed, 10277 s
   PASS  macros       15 of 15 items passed, 10420 s
   FAIL  ir           1 of 2 items passed, 11244 s
           fail drop/VDD: 3.0613 % (at most 3), 21.4 mV at clkbuf_leaf_80_clk_tap_north_east23236 (316.872, 220.59)
   PASS  routing      5 of 5 items passed, 11934 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL oruro_pgo (not signed off): 26 passed; failed: ir; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The electrical limits passed, so the ECO's second round mended the ring input
slew misses of run 14 in the sign-off's own extraction too. The static IR
drop of VDD failed by 0.06 points. Its worst point is the west end of row 808
(x 316.5 um, y 220.6 um), which starts beside a macro of the north row. Two
clock leaf buffers of the north-east tap sit at that end of the rail, and the
voltage rises along the rail to the east.

.. code-block:: text

   clkbuf_leaf_80_clk_tap_north_east23236,VDD,M1,316.8720,220.5900,0.678571
   PHY_EDGE_ROW_808_16_Left_157,VDD,M1,316.4940,220.5900,0.678605
   clkbuf_leaf_23_clk_tap_north_east23236,VDD,M1,318.6000,220.5900,0.679700
   u_rhs_mem.command_wdata\[3\]$_DFF_P_,VDD,M1,320.9490,220.5900,0.684142

The routed DEF shows why that rail end is weak. The M5 VDD strap at x 318.06
um ends at y 220.07 um, at the halo of the block map SRAM above it, so the VDD rail
of row 808 at y 220.59 um is fed only from the next strap, at x 328.86 um,
12.4 um east of the row's end. The same grid gave 1.15% VDD on R13 (run 12),
whose cells were placed without the station regions. The miss is listed in signoff/pending as
``oruro_pgo:ir``. No fix has been tried. The mutant score is the
other open item, unchanged since run 09. The power is 299.1 mW.

The worst slacks of the sign-off's own extraction are listed below, in ps.

=======  ==============  =============  ==============  =============
Corner   func setup      func hold      shift setup     shift hold
=======  ==============  =============  ==============  =============
SS       +23.0           +46.6          +6,124          +46.6
TT       +160.0          +31.2          +6,283          +31.2
FF       +221.9          +13.7          +6,369          +13.7
=======  ==============  =============  ==============  =============

The worst func setup path at SS runs from the pivot unit's operand register
``u_array.u_pivot.operand_a[17]`` through a chain of full adders into its
multiplier's ``s1_row4[35]``. The launch clock arrives at 458.1 ps, below the
pivot's clock gate, and the capture clock at 377.2 ps, below the gate of the
pivot's FMA.

.. code-block:: text

   0.4581 ^ u_array.u_pivot.operand_a[17]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   1.1393 ^ u_array.u_pivot.u_fma.s1_row4[35]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1.2102 ^ u_array.u_pivot.u_fma.s1_row4[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
  -0.0250    clock uncertainty
   0.0198    clock reconvergence pessimism
  -0.0427    library setup time
   1.1623    data required time
   0.0230    slack (MET)

The worst hold path at FF, in both modes, is a write data station register of
bank 11 into its SRAM's write data pin, whose clock arrives 40 ps after the
register's.

.. code-block:: text

   0.2609 ^ u_store.g_south[11].u_bank.command_wdata[193]$_DFF_P_/CLK
   0.3419 v u_store.g_south[11].u_bank.g_macro[1].u_sram.u_ram/wd_in[65] (fakeram_256x128)
   0.3013 ^ u_store.g_south[11].u_bank.g_macro[1].u_sram.u_ram/clk (fakeram_256x128)
   0.0080    clock uncertainty
  -0.0312    clock reconvergence pessimism
   0.0500    library hold time
   0.0137    slack (MET)

The worst shift setup path at SS is a ring input, ``ring_in_data[5]`` into
``u_ring_node.in_data[5]``, with 6.12 ns to spare in the 10 ns period. The
flow's own extraction read setup at +11.5 ps and hold at +16.1 ps on the same
database (run 14), so sign-off read setup 11.5 ps better and hold 2.4 ps
worse.

2. Project checks
=================

The project's own checks ran after the sign-off in the same ``make signoff``.

=================================  ==============================================
Check                              Result
=================================  ==============================================
equiv                              proved equal to the RTL
scan-shift-routed                  pass, 16 of 16 chains
xprop                              pass, 9 of 9 control outputs known
clock-report                       fail, insertion 439.3 ps at SS against 380;
                                   skew 54.2, 51.5 and 51.4 ps at SS, TT, FF
bus-plan                           pass, 91 of 91 segments, worst +16.5 ps
check-floorplan                    pass, placed utilization 55.7%
check-route                        pass, 8 of 8, setup +11.5 ps SS, hold
                                   +16.1 ps FF, 0 router DRC markers
store-latency                      pass, L_RD 5 and L_WB 4 in all 12 banks
full-job                           pass, 256 poses bit-exact, 1,820,176 cycles,
                                   interval 108.0
handoff-check                      pass, abstract 6 of 6, models 9 of 9 (4.9 ps
                                   largest difference), netlist proved equal
=================================  ==============================================

.. code-block:: text

   signoff: own checks 9 passed, 1 failed

3. Against the README
=====================

The README of the release commit still gave the figures of R13 and run 12.
The run changed them as follows, and the README now gives run 15.

=================================  ====================  ====================
Figure                             README at 3472a79     Run 15
=================================  ====================  ====================
Verdict                            FAIL (ir, record on   FAIL (ir), mutants
                                   stale rows), mutants  open
                                   open
Setup SS / hold FF (ps)            +15.8 / +12.5         +23.0 / +13.7
Shift setup SS (ns)                +6.23                 +6.12
IR drop VDD / VSS                  1.15% / 1.39%         **3.06%** / 2.12%
Power (mW)                         298.9                 299.1
Skew SS (ps)                       **75.9**              54.2
Insertion SS (ps)                  **482.6**             **439.3**
Bus plan segments                  **68** of 91          91 of 91
Routed cells                       129,890               129,426
Model difference (ps)              7.3                   4.9
Mutants                            **23** of 30          **23** of 30
=================================  ====================  ====================

The SLVT share (9.3% against 7.4%) and the placed utilization (55.7% against
55.6%) moved within their limits. The die, the aspect, the latencies, the
throughput, the full-capacity job and both DRC figures agreed with the run.

4. What this run did not cover
==============================

The power and the IR drop are estimates, since the SRAMs' power is the
specification's figure per macro, and the activity comes from a simulation
without cell delays. ``signoff run --release`` was not run, because the
mutant score is open. The SoC clock latency window is the block's figure and
has not been agreed with the SoC owner.
