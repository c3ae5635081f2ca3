..
   ---------------------------------------------------------------------------
   04_clock_tree_and_route.rst : first clock trees and routes
   ---------------------------------------------------------------------------

=================================================
Run 04: first clock trees and routes, LANES = 2
=================================================

The outline was first widened to 972 rows of 9,720 sites (core 524.88 x 262.44
um, exactly 2:1). The macros are 58,286 um2 of the 76,640 um2 placed, so the
drop from six to two lanes did not shrink the core: 56% needs a core of about
137,000 um2. Placement then read 55.6%, and the tree and hold buffers add about
1.5 points.

Two tree structures were tried on the same placement. In the first, a trunk and
H-tree were built by hand, the SRAM clock pins were taken off the net, and the
tree builder was given the four tap nets and the 462 gated nets one by one.

.. code-block:: text

   CTS-0928 registers of clk lie 411.0 ps apart
   latency 250.7 - 820.9 ps

The sinks are very uneven by quadrant (south-west 24, north-west 19, south-east
2,189, north-east 1,227 top-level sinks, since the clock gates sit in the
centre), each listed net was balanced on its own, and far SRAMs hung on leaves
in the centre saw 1 ns slews. Hold repair stopped at 12,656 endpoints.

In the second, the same trunk and H-tree stay fixed (dont_touch) and the tree
builder builds below the four taps from the clock port with the SRAM clock pins
left on the net. It balanced 30,148 sinks to 27.5 ps before routing.

The first route of that tree (R2) left one endpoint at -65.3 ps: scan_in[15]
was timed on clk while chain 15 is the ring_clk chain. The SDC now times the
chain 15 ports on ring_clk. The official run (R3, build/flow) then met setup
and hold after extraction.

The run R3 met setup and hold in the flow but sign-off's own extraction read
hold at FF 0.8 ps short on two paths, about 6 ps worse than the flow. R8 repairs
hold at global route against a 20 ps margin.

===========================  ==========  ==========  ==========  ================
Figure                       R2          R3          R8          Target
===========================  ==========  ==========  ==========  ================
WNS setup, SS (ps)           -65.3       0.0         0.0         0
Hold, FF (ps)                0.0         +5.2        +8.6        0
Router DRC markers           0           0           0           0
Global route overflow        0           0           0           0
Utilization                  57.3 %      57.7 %      58.3 %      56 % at freeze
SLVT share                   8.8 %       7.7 %       7.5 %       at most 32 %
Clock skew SS (ps)           79.5        63.0        63.7        at most 60
Clock skew FF (ps)           63.1        48.5        57.8        at most 60
Insertion from pin, SS (ps)  447.0       460.8       458.3       at most 380
===========================  ==========  ==========  ==========  ================

Between R3 and R8 four other settings were tried on one placement: every clock
gate swapped to SLVT before the tree (63.7 ps routed), all clock nets on M4 to
M7 (56.6 ps, but -6.3 ps of setup on one path), the same with the trunk kept on
M6 and M7 and a setup margin at global route (66.6 ps). The spread of 56.6 to
66.6 ps is the run-to-run spread of the tree builder and router, and none of
the settings moved it, so none went into the flow. The late and early ends of
the skew are the same few gated groups in every run.

The trunk and branches are within their budgets (141 ps at the centre against
160, 208 ps at the taps against 260). The leaf part is not: three leaf buffers,
the clock gate and two gated buffers take 222 ps against 75 ps plus 45 ps of
margin, because there are 462 clock gates with up to 676 flops each, far more
than the plan assumed. Skew and insertion stay open.
