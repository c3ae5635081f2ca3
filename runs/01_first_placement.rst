..
   ---------------------------------------------------------------------------
   01_first_placement.rst : first placement of the full top
   ---------------------------------------------------------------------------

=====================================
Run 01: first placement, LANES = 6
=====================================

The first placement of the full top (106,132 synthesized cells, LANES = 6) ran
with the layout repair limited to RVT and LVT cells, as synthesis was. Setup at
SS with 5% OCV, 25 ps uncertainty, scan flops and ideal clocks missed badly.

.. code-block:: text

   wns max -180.9
   tns max -128000

The worst paths fell into three groups:

* the read-data load enable of each bank read station, one register driving
  384 flop enables in ``pgo_bank``;
* stage 1 of the FMA lanes, behind the operand select of the array;
* the scoreboard counters of ``pgo_seq_board``, 256 counters of 10 bits
  behind one decoder.

The RTL was changed first. The read select moved in front of the read-station
flops, so each station holds zero except in the cycle after a read and the
crossbar chain is a plain OR. The array registers its operands one cycle ahead
of the lanes. The layout repair was then allowed SLVT cells, and the flow sets a
fanout limit of 24 (layout only, not in the SDC) so that repair builds trees for
the 384-pin enables. A second round of timing repair after legalisation recovers
what legalisation moved.

=================  ==========  ==========  ===========
Figure             Before      After       Change
=================  ==========  ==========  ===========
WNS (ps)           -180.9      0.0         SLVT, fanout 24, second repair
TNS (ns)           -128        0.0
SLVT share         0 %         5.7 %       limit 32 %
=================  ==========  ==========  ===========

Hold and the clock tree were not part of this run.
