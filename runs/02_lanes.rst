..
   ---------------------------------------------------------------------------
   02_lanes.rst : cell count by lane count
   ---------------------------------------------------------------------------

=======================================
Run 02: synthesis by lane count
=======================================

The plan sets the lane count after the first synthesis, to the value in 2 to 6
that comes nearest the estimated 82,000 cells. The top was synthesized at SS
(RVT and LVT, registers kept by name) with ``LANES`` overridden from 2 to 6, on
the RTL as it stood after the first placement.

============  ==========  ===========
LANES         Cells       Registers
============  ==========  ===========
2             86,034      30,465
3             94,322      31,893
4             103,785     33,321
5             111,575     34,749
6             106,132     34,837
============  ==========  ===========

Six lanes come out smaller than five because at six the dealing of rows to lanes
is fixed (lane l always takes row l) and its multiplexers fold away. The
registers outside the lanes (block store stations 11,400, array operand
registers about 8,000, scoreboard 2,600, AXI FIFO 2,000) keep every variant
above the estimate.

``LANES`` is set to 2. At two lanes every scattered update is exactly three full
36-cycle rounds, so the interval is 108 cycles, 216/N, and the goal on lanes
times interval (216) is met exactly. At four and five lanes the last round of
each column is partly empty and the interval rises above 216/N.

The same run with the final RTL gave 85,974 cells at two lanes (run 03).
