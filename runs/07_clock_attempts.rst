..
   ---------------------------------------------------------------------------
   07_clock_attempts.rst : deeper H-tree and routed tree repair
   ---------------------------------------------------------------------------

=====================================================
Run 07: deeper H-tree and repair of the routed tree
=====================================================

R8 misses both clock targets at SS: insertion 458.3 ps from the corner pin
against 380, and skew 63.7 ps against 60. The latest register path of R8
shows where the time goes.

.. code-block:: text

   230.9  clk_tap_south_west/Y (BUFx16f_ASAP7_75t_SL)        pin, trunk, branch, tap
   299.7  clkbuf_2_3_0_clk_tap_south_west/Y (BUFx16f)        68.8 ps, long wire from the tap
   348.3  clkbuf_leaf_6_clk_tap_south_west/Y (BUFx6f)
   389.5  u_a_next_gate.u_icg/GCLK (ICGx2_ASAP7_75t_R)       41.3 ps
   469.2  clkbuf_leaf_2__035986_/Y (BUFx4_ASAP7_75t_SL)      two levels behind the gate
   470.0  a_next_reg[20]/CLK

Two changes went in turn into a copy of the flow, each from R8's placement.

A. A fourth H-tree level: each of the four taps feeds four taps at the
   centres of its quarter of the band, so the leaf trees span a sixteenth of
   the core. The 462 clock gates took their SLVT flavour before the tree.

B. A repair of the routed tree with its own extraction (the router's clock
   tree repair, bounded at 40 ps of skew, judged by skew), with the tree's
   leaf cells released from dont_touch.

==================================  ==========  ==========  ==========
Figure                              R8          A           B
==================================  ==========  ==========  ==========
Insertion at the tree stage, SS     400.0 ps    389.4 ps
Skew at the tree stage, SS          32.9 ps     46.8 ps
Skew after routing, tool's measure  75.9 ps                 79.1 ps
Hold at FF after the change         +8.6 ps                 -11.1 ps
==================================  ==========  ==========  ==========

Run A gained 11 ps of insertion at the tree stage and lost 14 ps of skew, and
R8 gains about 58 ps of insertion and 30 ps of skew from routing, so it could
not meet either target and was stopped before detailed routing. In run B the
repair changed 960 clock cells in its first round, made skew and hold worse,
and undid the round. The tool measures skew over both edges with derates,
which is why its figure lies above the 63.7 ps of the project's report.

Neither change went into the flow. Together with the four tree settings of
run 04 these are the third and fourth well-founded attempts on the tree, and
both targets stay open in signoff/pending with R8's figures. The cause stands:
462 clock gates with up to 676 registers each make the leaf trees about
220 ps deep, against the plan's 75 ps, and the builder balances the gated
branches against the free ones only to about 30 ps before routing.
