..
   ---------------------------------------------------------------------------
   22_handoff_figures.rst : integration figures of the R19 hand-off views
   ---------------------------------------------------------------------------

=====================================================================
Run 22: integration figures of the R19 hand-off views
=====================================================================

The integration notes described the views of layout R19 with the reference
arrivals, the hand-off SDC's port slack figures and the zero-latency misses
of layout R18, and the figures of the reset arcs and of the largest port net
came from R9. R19 has another clock tree (mean arrival at SS 395.2 ps against
404.5 ps on R18), so the table of arrivals disagreed with the comments of the
files it describes. This run built R19 again and took every figure of the
notes' sections 8.1 to 8.4 from its views.

1. Build
========

The build folder started empty on commit ``450d266``, whose flow scripts are
those of version 1.4 (``185301c``). ``make handoff`` ran the flow from
synthesis through the GDS and wrote the views in 12 minutes. The routed DEF
is the layout of run 21::

   7d1354f9756c7f34f7ce684e11bbca168c785f69a9a2f780caa7e2caf834b326  build/flow/eco/eco.def

``make handoff-check`` then passed its three checks, and ``make clock-report``
failed on the insertion target only, as in run 21 (434.1 ps at SS). A first
attempt ran the two targets side by side in one build folder. Both rewrote
the stages' input hashes, so the hand-off check failed on a missing hash file
before it checked anything. It was run again alone.

2. Figures
==========

The reference arrivals are the comments of the hand-off SDC files, the same
in both modes::

   func_SS.sdc  clk early 367.949, late 422.532   ring_clk early 170.221, late 196.547
   func_TT.sdc  clk early 284.804, late 326.214   ring_clk early 141.443, late 162.555
   func_FF.sdc  clk early 242.185, late 275.140   ring_clk early 126.914, late 145.518

The model check reports the hand-off SDC against sign-off and the models
against the flat design::

   PASS SS sdc       hand-off SDC at most 35.8 ps (setup) and 35.9 ps (hold) below sign-off
   PASS SS models    872 port slacks, 0 beyond 12 ps of the flat design (largest difference 6.0 ps)
        not compared: ring_rst_n (setup flat 503.01 model 669.59, hold flat None model None)
        not compared: rst_n (setup flat 749.19 model 1095.48, hold flat None model None)
   PASS TT sdc       hand-off SDC at most 30.8 ps (setup) and 30.8 ps (hold) below sign-off
   PASS FF sdc       hand-off SDC at most 25.9 ps (setup) and 25.9 ps (hold) below sign-off

The clock report gives the SoC latency window of each interface::

   corner port       mean ps  setup ps   hold ps    min ps    max ps
   SS     axi_in       395.2     114.0      68.9     326.4     509.2
   SS     axi_out      395.2     191.9      83.9     203.3     479.2
   TT     axi_out      305.5     276.6      42.9      29.0     348.4
   TT     irq_out      305.5     239.6      42.6      65.9     348.1
   FF     axi_in       258.7     277.1      27.2     231.5     535.7
   FF     axi_out      258.7     334.3      24.5     -75.6     283.1

At TT the upper end of the window is bound by the interrupt outputs' hold
(348.1 ps), not by the AXI outputs' (348.4 ps) as the notes said. With the SoC
registers at zero latency the AXI inputs miss hold by the window's lower end
and the AXI outputs miss setup by theirs.

The largest timed port nets on R19 are ``m_axi_rdata[83]`` and
``m_axi_rdata[107]`` (13.6 fF each in the SS SPEF, 14.2 fF as the timer sees
them). The flat design and the SS model were each timed with the hand-off SDC,
as the model check times them, and the worst setup path from each of the two
ports was reported. The port's line gives the driving cell's delay::

   flat   m_axi_rdata[83]   cap 14.15  slew 115.21  delay 44.61
   model  m_axi_rdata[83]   cap 14.15  slew 105.15  delay 49.73
   flat   m_axi_rdata[107]  cap 14.11  slew 113.92  delay 45.65
   model  m_axi_rdata[107]  cap 14.11  slew 104.89  delay 49.60

3. Before and after
===================

=====================================  ======================  ======================
Figure in the integration notes        Before (layout)         R19
=====================================  ======================  ======================
``clk`` arrival SS, early / late       374.9 / 434.2 (R18)     367.9 / 422.5
``ring_clk`` arrival SS, early / late  175.3 / 202.0 (R18)     170.2 / 196.5
Hand-off SDC below sign-off, SS        27.5 (R18)              35.9
Hand-off SDC below sign-off, FF        29.9 (R18)              25.9
AXI input hold miss at zero, FF        about 245 (R18)         231.5
AXI output setup miss at zero, SS      about 227 (R18)         203.3
Largest port net, lumped / routed      56.4 / 46.1 (R9)        49.7 / 44.6
``rst_n`` / ``ring_rst_n`` optimism    365 / 153 (R9)          346.3 / 166.6
=====================================  ======================  ======================

The 12 ps tolerance of the model check stays as derived on R9 (10.3 ps for a
port net of 16 fF and 1.7 ps for table interpolation). R19's nets are smaller,
and its largest difference is 6.0 ps.

CI on a clean clone of ``d5e208c``, which holds the notes above, passed its
14 steps in 17 minutes and gave the same routed DEF. Its mutants check, on
sign-off version 1.6d with ``patience = 10``, again ran the survivors' proofs
under ``prlimit --cpu=20`` and the spread steps under ``--cpu=41``, and every
survivor's proof log is empty::

   OPEN  mutants      1 of 2 items passed, 515 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

4. Not covered
==============

No sign-off run was made, since the layout is that of run 21. The driving
cell figures come from two ports only, the two largest; the others were not
reported one by one. The hand-off views were not read by another tool than
the project's own checks.
