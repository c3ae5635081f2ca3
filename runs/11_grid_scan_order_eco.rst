..
   ---------------------------------------------------------------------------
   11_grid_scan_order_eco.rst : grid, scan order and hold ECO
   ---------------------------------------------------------------------------

=================================================
Run 11: M8 straps, scan order by gate, hold ECO
=================================================

R9 passed sign-off's DRC but missed the static IR drop limit (4.14% VDD,
4.10% VSS against 3%), and its 136,867 routed cells held 31,405 hold buffers
for 30,471 flops. Four routed runs came from the same synthesis, each from
the changes before it: R10 (grid), R11 and R12 (scan order), R13 (a port
buffer), and the hold ECO stage ran on R12 and R13.

1. Grid
=======

Two-row via stacks from M5 to M8 kept the M6 pads of R9 within the layer's
0.64 um width rule, but left 3,626 cuts a level for VDD against 19,854 in R8.
R10 takes M8 straps of 0.544 um at 5.4 um, which keeps the M8 metal of the
1.2 um straps at 10.8 um, with stacks of full height. The grid stage now
fails on any M6 pad over 0.64 um. On the R8 grid the same test finds 7,058
pads of 1.194 um, and on R10 none (tallest 0.510 um).

====================================  ==========  ==========  ==========
Figure                                R8          R9          R10
====================================  ==========  ==========  ==========
VDD cuts a level, M5 to M8            19,854      3,626       17,885
Tallest M6 pad                        1.194 um    0.168 um    0.510 um
Static IR drop, VDD                   2.61%       4.14%       1.15%
Static IR drop, VSS                   2.13%       4.10%       1.49%
====================================  ==========  ==========  ==========

The R10 figures come from the sign-off's IR check alone (3,438 s, with its
own power run of the sustained workload, 0.299 W). The worst point lies at
the block map SRAM ``u_blkmap.g_macro[1]`` on the north edge of the centre
(309.7, 243.4 um), 692.0 mV at its M1 supply pin.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 3438 s
         note: static, with ideal supplies: VDD over its 49 pin shapes on M9; VSS over its 48 pin shapes on M9

2. Scan order and hold buffers
==============================

``make cell-growth`` (new) counts the routed cells by class and follows each
hold buffer to the pin it protects. In R10, 18,451 of the 31,547 hold buffers
protected scan inputs. The chains were stitched in one serpentine of all
flops, so most hops joined two flops behind different clock gates. The worst
such path of R9 at FF had its capture clock 40 ps after its launch clock
behind two hold buffers.

R11 placed all flops of one clock gate after each other in the serpentine of
their centres. Scan wire rose from 98 mm to 288 mm and global routing
overflowed (6% of the die over capacity, GRT-0116), so the run stopped. R12
orders by clock gate only inside tiles of 21.6 x 4.32 um along each stripe.

====================================  ==========  ==========  ==========
Figure (routing stage)                R10         R11         R12
====================================  ==========  ==========  ==========
Scan hop length, all chains           98 mm       288 mm      152 mm
Hold buffers at the tree stage        15,791      10,652      12,260
Hold buffers, routed                  31,547                  20,822
Hold buffers on scan inputs           18,451                  6,006
Routed cells (without fill, taps)     136,797     congested   125,391
Cell area                             21,483 um2              20,497 um2
Setup at SS, flow extraction                                  +50.4 ps
Hold at FF, flow extraction           +6.0 ps                 +0.1 ps
====================================  ==========  ==========  ==========

3. Hold ECO
===========

The worst hold path of R12 ran between the scan flops of two register file
entries, whose gated trees differ by 66 ps at FF, in rows that the routing
stage's repair found full (RSZ-9481). A new stage ``eco`` works on the routed
database with the routing stage's extraction: it repairs slew, then setup by
sizing alone to a 10 ps margin, then hold to a 10 ps margin, legalises only
the cells it added, resized or moved, and routes their nets again. Every
check, the GDS and the hand-off views now take its database.

R13 adds one port buffer (``m_axi_wstrb[0]``, whose net fed the port buffers
of bits 15 to 1 and broke the hand-off models, run 10). Its routing stage read
setup at -15.9 ps, on lane operand registers behind three hold buffers and
40 ps of skew, and one slew miss. The first ECO, with hold repair only, kept
both. Setup repair with the cells locked changed nothing, since the repair
does not size a locked cell, so the cells are now locked only for
legalisation.

====================================  ==========  ==========  ==========
Figure                                R12 + ECO   R13 route   R13 + ECO
====================================  ==========  ==========  ==========
Cells added / resized                 1,989 / 0               1,712 / 505
Setup at SS, flow extraction          +50.4 ps    -15.9 ps    +5.9 ps
Hold at FF, flow extraction           +17.5 ps    -0.4 ps     +13.4 ps
Slew misses                           0           1           0
Router DRC markers                    0           0           0
Routed cells (without fill, taps)     127,380     128,178     129,890
Hold buffers                                                  24,308
Hold buffers on scan inputs                                   7,691
====================================  ==========  ==========  ==========

R13 with the ECO is the database of the whole sign-off run 12.

4. What went unchecked or got worse
===================================

- The clock of R13 is worse than that of R9: 482.6 ps of insertion and
  75.9 ps of skew at SS (``make clock-report``), against 443.3 and 62.3 ps.
  The leaf trees follow the placement, which the scan order changed.
- 10,551 hold buffers of R13 protect logic gates in front of flops (skew
  between gated trees on functional paths), and 4,455 the SRAM write data
  pins, whose hold time is the macro model's. Neither class was changed.
- The IR drop was measured on R10, not again on R13, whose grid is the same.
