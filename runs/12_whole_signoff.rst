..
   ---------------------------------------------------------------------------
   12_whole_signoff.rst : whole sign-off of the closing run R13
   ---------------------------------------------------------------------------

==========================================
Run 12: whole sign-off of R13
==========================================

The whole sign-off ran on the routed run R13 with its hold ECO, from the
working tree at commit 872e39a without local changes, with
``signoff run signoff/oruro_pgo.toml --record -j 10`` in both modes, func and
shift. It took 3 hours 16 minutes (11,736 s to the last check). The DRC deck ran on 287 of the die's 1,431 windows
(51 minutes). The IR analysis ran last.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 96 s
   PASS  structure    7 of 7 items passed, 114 s
   PASS  design       14 of 14 items passed, 133 s
   PASS  bench        14 of 14 items passed, 152 s
   N/A   antenna      the kit has no antenna rules
   PASS  coverage     17 of 17 items passed, 411 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  rtl          6 of 6 items passed, 947 s
   PASS  gatesim      20 of 20 items passed, 1071 s
   OPEN  mutants      1 of 2 items passed, 1167 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); [open: ... signoff/pending]
   PASS  lvs          7 of 7 items passed, 1726 s
   PASS  placement    4 of 4 items passed, 1759 s
   PASS  crossings    5 of 5 items passed, 2657 s
   PASS  grid         7 of 7 items passed, 2867 s
   PASS  drc          3 of 3 items passed, 3049 s
   PASS  electrical   13 of 13 items passed, 5816 s
   PASS  parasitics   3 of 3 items passed, 5831 s
   PASS  slack        36 of 36 items passed, 5843 s
   PASS  corners      11 of 11 items passed, 5844 s
   PASS  power        4 of 4 items passed, 8045 s
   PASS  macros       15 of 15 items passed, 8047 s
   PASS  exceptions   3 of 3 items passed, 9461 s
   PASS  constrained  19 of 19 items passed, 9463 s
   PASS  clocks       16 of 16 items passed, 9463 s
   PASS  sdc          21 of 21 items passed, 9464 s
   FAIL  ir           2 of 3 items passed, 10658 s
           fail pending/*: nothing fails under the pending row oruro_pgo:ir: remove the row
   PASS  routing      5 of 5 items passed, 11736 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row oruro_pgo:record: remove the row
   SIGNOFF FAIL oruro_pgo (not signed off): 26 passed; failed: ir, record; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every item of every check passed, mutants aside. The run still ended FAIL,
because two rows of signoff/pending, oruro_pgo:ir and oruro_pgo:record, had
nothing left to cover: the IR drop passed both rails (1.15% VDD, 1.39% VSS,
power 298.9 mW), and the record item wrote its 18 figures to runs/signoff.csv
for the first time. Both rows were removed after the run. A partial run of the
size and record groups afterwards (``--only size,goals,record``) passed record
(2 of 2 items) against the new file. The goals group of that partial run had
no figures to judge, since their checks were not in it. Outside the two stale
rows, only the mutant score failed, and it is listed in signoff/pending. No
whole run has been made since the rows were removed.

The worst slacks of the sign-off's own extraction are listed below, in ps.

=======  ==============  =============  ==============  =============
Corner   func setup      func hold      shift setup     shift hold
=======  ==============  =============  ==============  =============
SS       +15.8           +35.5          +6,225          +35.5
TT       +190.2          +21.8          +6,370          +21.8
FF       +225.5          +12.5          +6,448          +12.5
=======  ==============  =============  ==============  =============

The worst setup path at SS runs from the operand index register
``u_array.p_c_idx[3]`` through ten cells into ``u_array.g_lane[1].op_c[16]``,
with three hold buffers at its end that protect a shorter path into the same
pin. Its launch clock arrives at 481.3 ps, eight buffer levels below the
south-east tap, while the capture register's clock is earlier.

.. code-block:: text

   0.4813 ^ u_array.p_c_idx[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   1.1530 ^ hold45174/Y (BUFx2_ASAP7_75t_R)
   1.2122 ^ u_array.g_lane[1].op_c[16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
  -0.0250    clock uncertainty
   0.0198    clock reconvergence pessimism
  -0.0326    library setup time
   1.2280    data required time
   0.0158    slack (MET)

The worst hold path at FF is a scan hop between the read stations of banks 5
and 4 in the north row, whose gated trees differ by 36 ps.

.. code-block:: text

   0.2922 ^ u_store.g_north[5].u_bank.read_data[228]$_SDFF_PP0_/CLK
   0.3312 v u_store.g_north[4].u_bank.read_data[202]$_SDFF_PP0_/SI
   0.3286 ^ u_store.g_north[4].u_bank.read_data[202]$_SDFF_PP0_/CLK
   0.0080    clock uncertainty
  -0.0246    clock reconvergence pessimism
   0.0067    library hold time
   0.0125    slack (MET)

The flow's own extraction read setup at +5.9 ps and hold at +13.4 ps on the
same database (``make check-route``), so sign-off read setup 9.9 ps better
and hold 0.9 ps worse.

Project checks on R13
=====================

The project's own checks ran on the same database beside the sign-off, each
with ``make`` and four threads.

=================================  ==============================================
Check                              Result
=================================  ==============================================
check-route                        pass, setup +5.9 ps SS, hold +13.4 ps FF,
                                   0 router DRC markers
check-floorplan                    pass, placed utilization 55.6%
scan-shift-routed                  pass, 16 of 16 chains
xprop                              pass, 9 of 9 control outputs known
equiv                              proved equal to the RTL
store-latency                      pass, L_RD 5 and L_WB 4 in all 12 banks
full-job                           pass, 256 poses bit-exact, 1,820,176 cycles
handoff-check                      pass, 3 of 3 (run 10)
clock-report                       fail, insertion 482.6 ps and skew 75.9 ps
                                   at SS (run 08, signoff/pending)
bus-plan                           fail, 68 of 91 segments (run 13,
                                   signoff/pending)
=================================  ==============================================

What this run did not cover
===========================

The power and the IR drop are estimates, since the SRAMs' power is the
specification's figure per macro, and the activity comes from a simulation
without cell delays. The DRC deck ran on a sample of windows. The run 13
layout with station regions was not signed off.
