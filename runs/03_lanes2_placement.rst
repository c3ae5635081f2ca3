..
   ---------------------------------------------------------------------------
   03_lanes2_placement.rst : placed trial netlist at two lanes
   ---------------------------------------------------------------------------

=========================================
Run 03: placed trial netlist, LANES = 2
=========================================

The top was synthesized with ``LANES`` = 2 and taken through floorplan, grid,
scan swap, stitching and placement with ``make flow`` (before the clock tree
stage existed). Synthesis estimated the clock as met:

.. code-block:: text

   [FLOW-040] 85974 cells, 30471 of them registers, area 71545.8; the clock of
   833 ps is met with 4 ps to spare

Placement at SS with 5% OCV, 10% on the SRAM views, 25 ps uncertainty, scan
flops and ideal clocks:

.. code-block:: text

   Design area 76602 um^2 58% utilization.
   wns max 0.0
   tns max 0.0
   cells R   90781   83.4 %
   cells L   11734   10.8 %
   cells SL   6318    5.8 %

The early sign-off of the placed DEF passed lock, placement (taps), exceptions,
constrained and sdc. The placed slack is within the 42 ps that the trial netlist
was allowed, with no margin used. Hold was not judged before the clock tree.
