..
   ---------------------------------------------------------------------------
   20_update_stream.rst : update stream ahead of the rounds, layouts R17 and R18
   ---------------------------------------------------------------------------

==============================================================
Run 20: update stream ahead of the rounds, layouts R17 and R18
==============================================================

Two legal jobs showed update rounds waiting for the block map, so the
specification's rate of 216 lane-cycles an update was missed where it is
claimed. This run mended the descriptor walk of the update stream, added the
jobs to the testbench, built the design again (layout R17, then R18 with a
port buffer that the ECO stage now adds) and ran the whole sign-off.

1. Cause
========

In both jobs one pose closes a loop to a far pose, so the second update of
column 0 has the target (P-1, 1), the last entry of column 1. The walk found
it by a forward seek of column 1, one map word in six cycles, and the walk
started with the stream, after the panel solves. Its queue of two
descriptors held only the diagonal descriptor when the seek began, so the
second round waited for the seek and each later q waited for its own entry,
diagonal and p words. The new rate runs of the testbench (``+test=rate``,
``make update-rate``) give these figures on the RTL before the mend:

==========  ==  =========  ==========  ==================  ==============
Case        N   UPD_COUNT  UPD_CYCLES  Full rounds         N x interval
==========  ==  =========  ==========  ==================  ==============
rate_p24    2   2,027      218,948     218,916             216.03
rate_p26    2   2,603      281,168     281,124             216.03
rate6_p10   6   123        4,448       4,428               216.98
rate6_p12   6   223        8,061       8,028               216.89
rate6_p14   6   367        13,256      13,212              216.72
==========  ==  =========  ==========  ==================  ==============

2. Fix
======

``pgo_seq_stream`` now streams the entry words of column e_q into an
eight-word FIFO at one map read a cycle, beside its own reads of entry and
diagonal words, and passes one word a cycle. The diagonal target takes entry
q as its entry p without reading it again. The queue holds 4 descriptors at
N of 3 or less and 32 above, and a column's first round starts only when the
queue is full or the walk of the column is over. Section 5.4 of the
specification derives the depths from the walk's cost and the longest seeks
that a legal map allows.

A probe in a copy of the RTL (not committed) counted the walk's cycles
between descriptors, less the words its seek passed, in the ten bench runs
and the five rate runs: 12 cycles at a new q and 8 otherwise, with no
round waiting on an empty queue. These are the figures of section 5.4.

===============================  ================  ================
Figure                           Before            After
===============================  ================  ================
rate cases, N x interval         216.03 to 216.98  216.00 in all five
workload, interval at N = 2      108.00            108.00
256-pose job, UPD_CYCLES         186,732           186,732
256-pose job, JOB_CYCLES         1,820,176         1,825,207
synthesized cells (registers)    86,004 (30,471)   86,683 (30,744)
===============================  ================  ================

The 256-pose job of ``make full-job`` stays bit-exact. It takes 5,031 cycles
more (0.28%), the first rounds' wait for a full queue. The workload job at
the other lane counts, built with the testbench's ``DESIGN_LANES`` define,
gives 72.00 at N = 3, 54.71 at 4, 44.75 at 5 and 36.00 at 6, the figures of
the table in section 5.4.

The sign-off's coverage check (``--only lock,design,bench,coverage``) passed
17 of 17 items with 99.586% of lines and 98.449% of branches. The new
branches it finds unreached are the walk waiting for a seek word, the
preparation waiting on an empty queue and a start with a column count of
zero, which the factor control never gives.

3. Layout R17
=============

The flow was run again from synthesis. The route stage ended with setup at
-0.2 ps and 51.5 ps of skew at SS (R16: -11.0 ps and 59.1 ps). Its ECO stage
added 2,195 cells in its first round (R16: 709), mostly hold buffers, and
its second round routed 654 nets again through the centre band. Two of them
detoured (a 50 um net routed 199 um long, a 25 um net 186 um long), which
left four slew misses and one setup miss:

.. code-block:: text

   Startpoint: u_store.g_south[9].u_bank.read_data[63]$_SDFF_PP0_
   Endpoint: u_xbar.centre_data[63]$_DFF_P_
        1   44.4  368.3  136.8  727.1 ^ load_slew67831/Y (BUFx2_ASAP7_75t_R)
        1   22.2   78.6  192.0  919.1 ^ load_slew4186/Y (BUFx5_ASAP7_75t_L)
                              -37.8   slack (VIOLATED)

The ECO stage now repeats its later round (slew repair, setup by sizing,
hold repair and routing of the changed nets) until an extraction shows no
slew or setup miss, at most four rounds (``eco_rounds``). On R17 the third
round added 56 cells and routed 126 nets again, and the fourth extraction
showed no slew miss and setup at +12.0 ps, with no router marker:

.. code-block:: text

   eco round 2: 16 slew misses, worst setup -20.4 ps after round 1
   eco round 3: 4 slew misses, worst setup -37.8 ps after round 2
   eco round 3: 56 cells added, 7 resized, 0 moved, 126 nets to route again
   eco round 4: 0 slew misses, worst setup 12.0 ps after round 3

4. Sign-off
===========

``make signoff`` ran first on a clean checkout of commit ``a047f70`` with an
empty build folder. Its flow gave the routed DEF of the layout described
above byte for byte (the same four ECO rounds), and CI on another clean
checkout of the same commit passed all 14 steps in 51.1 minutes beside it,
with the same routed DEF. Size, structure, bench, design, coverage, equiv,
rtl, placement, crossings, gatesim, grid, drc, lvs, parasitics, slack,
corners, macros, exceptions, constrained, clocks and sdc passed, and the
mutant item stayed open, but the electrical check failed on one port:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 3896 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

In R17 ``rst_n`` drives only the D pin of its synchroniser's first flop. The
placement stage buffers the ports that meet logic gates and leaves those that
meet only flops. The sign-off of R16 (run 18) passed this item; its database
was not kept, so whether a repair buffer stood on ``rst_n`` there or the
check has changed since was not found out. The run was stopped during its
power check. The ECO stage now ends with a
port buffer step: an input port whose loads include a cell other than a
buffer or inverter, or an output port driven by such a cell, gets a
``BUFx2_ASAP7_75t_R`` beside its pin, and the stage fails if one is left
(``scan_en``, which holds one value in each mode, and the clocks aside). Run
with the new script in the CI build of ``a047f70`` named above, the ECO stage
repeated its four rounds exactly, and the step added one buffer and routed
its two nets again:

.. code-block:: text

   eco ports: rst_n buffered by port_buffer70009
   eco round 5: 1 cells added, 0 resized, 0 moved, 2 nets to route again
   eco ports: 1 ports buffered, 0 left unbuffered

This layout is R18: 127,102 cells, no router marker, and the same clock
figures, bus plan table and interface window as R17. ``make signoff`` then
ran on a clean checkout of commit ``0122d27`` with a copy of that build
folder, in which make found every stage up to date by content, so the GDS
and every check ran again. CI on another clean checkout of ``0122d27`` with
an empty build folder rebuilt every stage in 64.3 minutes and gave the same
routed DEF, byte for byte. The sign-off's verdict:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  size         2 of 2 items passed, 66 s
   PASS  design       14 of 14 items passed, 77 s
   PASS  structure    7 of 7 items passed, 90 s
   PASS  bench        14 of 14 items passed, 102 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 346 s
   PASS  coverage     17 of 17 items passed, 366 s
   PASS  crossings    5 of 5 items passed, 423 s
   PASS  placement    4 of 4 items passed, 611 s
   PASS  rtl          6 of 6 items passed, 762 s
   PASS  grid         7 of 7 items passed, 830 s
   PASS  gatesim      20 of 20 items passed, 1028 s
   OPEN  mutants      1 of 2 items passed, 1103 s
   PASS  lvs          7 of 7 items passed, 1291 s
   PASS  drc          3 of 3 items passed, 1833 s
   PASS  electrical   13 of 13 items passed, 4186 s
   PASS  parasitics   3 of 3 items passed, 4190 s
   PASS  slack        36 of 36 items passed, 4195 s
   PASS  corners      11 of 11 items passed, 4195 s
   PASS  macros       15 of 15 items passed, 5317 s
   PASS  exceptions   3 of 3 items passed, 6188 s
   PASS  constrained  19 of 19 items passed, 6188 s
   PASS  clocks       16 of 16 items passed, 6188 s
   PASS  sdc          21 of 21 items passed, 6189 s
   PASS  power        4 of 4 items passed, 6682 s
   PASS  ir           2 of 2 items passed, 7349 s
   PASS  routing      5 of 5 items passed, 7943 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN oruro_pgo (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its main items (``report.json`` of the run):

.. code-block:: text

   setup/func/SS   pass 0.023981 ns, u_array.p_a_idx[3]$_DFF_P_/QN to u_array.g_lane[0].op_a[15]$_DFF_P_/D
   hold/func/FF    pass 0.008589 ns, u_store.g_north[2].u_bank.command_wdata[8]$_DFF_P_/QN to
                   u_store.g_north[2].u_bank.g_macro[0].u_sram.u_ram/wd_in[8]
   setup/shift/SS  pass 6.1709 ns, ring_in_valid to u_ring_node.in_valid$_DFF_P_/D
   drop/VDD        pass 1.1459 % (at most 3), 8.02 mV at u_blkmap.g_macro[1].u_sram.u_ram (309.72, 243.432)
   drop/VSS        pass 1.7504 % (at most 3), 12.3 mV at clkbuf_6_1__f_clk_tap_north_east23287 (318.087, 220.32)
   total           pass 300.2 mW on the run test=workload,seed=1, mode func, corner TT
   electrical      13 of 13 items passed (port_buffers among them)

The slack figures include SRAM arcs of the typical-only view with its 10%
derate, and the SRAM power is the specification's estimate, so they are
estimates.

The mutant item is the row of ``signoff/pending``. It was tried again on
sign-off version 1.6d: each survivor's proof still runs under
``prlimit --cpu=20`` with ``patience = 10`` and leaves an empty log, and the
draw and survivors are those of run 19 (0, 5, 6, 10, 17, 20 and 29 over all
modules; 90, 95, 98 and 108 in control logic, 16 of 20 caught).

The project's own checks on the same database (the figures in brackets are
taken from each check's output in the same log):

.. code-block:: text

   signoff: equiv passed
   signoff: scan-shift-routed passed          (16 of 16 chains)
   signoff: xprop passed                      (9 of 9 outputs, synthesized netlist)
   signoff: clock-report FAILED               (insertion 434.4 ps at SS against 380; skew 51.5, 48.2, 49.2 ps)
   signoff: bus-plan passed                   (91 segments, worst +23.8 ps)
   signoff: check-floorplan passed            (utilization 55.9% placed)
   signoff: check-route passed                (0 markers, setup +12.0 ps SS, hold +13.1 ps FF)
   signoff: store-latency passed              (L_RD 5, L_WB 4 in every bank)
   signoff: full-job passed                   (UPD_COUNT 1729, UPD_CYCLES 186732, JOB_CYCLES 1825207)
   signoff: handoff-check passed              (models within 7.4, 6.8, 7.2 ps at SS, TT, FF)
   signoff: own checks 9 passed, 1 failed

The clock report's parts of the latest sink's insertion, in ps:

.. code-block:: text

   corner   trunk  H-tree tap-gate    gate  behind   above  behind sink
   SS       155.8    48.7   124.5    21.8    83.6       3       2 u_array.g_collect_row[1].g_collect_elem[1].collect_reg[7]$_DFF_P_/CLK
   TT       119.7    36.6   103.0    15.9    67.1       3       2 u_array.g_collect_row[1].g_collect_elem[1].collect_reg[7]$_DFF_P_/CLK
   FF       100.9    30.4    92.1    12.6    58.2       3       2 u_array.g_collect_row[1].g_collect_elem[1].collect_reg[7]$_DFF_P_/CLK

``make clock-report`` on the tree-stage database of the same build
(``CLOCK_DB=build/flow/cts/cts.odb``, placement estimate of the wires) gives
the change that routing brings, in ps:

=======  ==================  ==================  ===============  ============
Corner   Tree stage min/max  Routed min/max      Latest, routing  Skew, tree
                                                                  to routed
=======  ==================  ==================  ===============  ============
SS       398.1 / 416.0       382.9 / 434.4       +18.4            17.9 to 51.5
TT       314.6 / 333.7       294.2 / 342.4       +8.7             19.0 to 48.2
FF       269.3 / 292.1       245.0 / 294.2       +2.1             22.8 to 49.2
=======  ==================  ==================  ===============  ============

At the tree stage the latest sink is an SRAM clock pin behind no clock gate;
routed, it is a collect register of the FMA array, as in R16. These clock
figures were taken on R17 and are the same on R18.

The routed cells of R18 by class (``make cell-growth``):

.. code-block:: text

   synthesized cells          86683
   class                      cells of growth
   logic                      85408     -2.6%
   tap                         8038     16.6%
   clock_tree                  2787      5.7%
   hold                       15228     31.4%
   repair                     23720     48.9%
   port                           5      0.0%
   antenna                        0      0.0%
   growth without fill        48503

Against R16 (run 17) the layout has 2,126 fewer hold buffers (15,228
against 17,354) and 117 more repair cells (23,720 against 23,603). The hold
buffers in front of logic gates and of SRAM write data remain the largest
groups (7,849 and 3,497).

The hand-off views passed their three checks. Against the sign-off's port
slacks, the hand-off SDC reads at most 27.5 ps (SS), 29.4 ps (TT) and 29.9 ps
(FF) lower, and the models stay within 7.4, 6.8 and 7.2 ps of the flat
design (tolerance 12 ps).

5. Before and after
===================

=================================  ====================  ====================
Figure                             Run 18 (R16)          Run 20 (R18)
=================================  ====================  ====================
Verdict                            OPEN, mutants open    OPEN, mutants open
Rate jobs, N x interval            216.03 to 216.98      216.00
IR drop VDD / VSS                  1.15% / 1.78%         1.15% / 1.75%
Setup SS / hold FF (ps)            +20.5 / +7.9          +24.0 / +8.6
Shift setup SS (ns)                +6.11                 +6.17
Power (mW)                         299.1                 300.2
Skew SS (ps)                       59.0                  51.5
Insertion SS (ps)                  **437.7**             **434.4**
Bus plan worst segment (ps)        +11.0                 +23.8
Routed cells, ECO stage            128,718               127,102
Model difference (ps)              4.9                   7.4
Mutants                            **23** of 30          **23** of 30
=================================  ====================  ====================

The rate jobs' figures before the mend come from the RTL of run 19, which is
the RTL of R16; the other figures of run 18 are those of its whole sign-off
and own checks.
