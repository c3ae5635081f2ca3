..
   ---------------------------------------------------------------------------
   13_station_placement.rst : bank stations placed by the bus plan
   ---------------------------------------------------------------------------

================================================
Run 13: bank stations placed by the bus plan
================================================

1. Cause
========

The routed R13 passes 68 of the 91 bus plan segments. All 23 misses are
placement misses. Global placement draws the 384 read station registers of
banks 0, 1, 4, 5, 6, 10 and 11 toward their loads, the OR chain of the row and
the centre register, and the command registers of banks 0, 5 and 11 toward the
issue and row write stations. The same ten stations lie 59 to 148 um from
their banks in the placed R13 (``make bus-plan`` on its placement).

Run 06 kept whole station groups in placement regions, and the tree builder
then balanced the dense gated groups badly. This run looked for the reason at
the tree stage before routing anything.

2. Change
=========

The placement script reads ``flow/bus_plan.csv`` and takes, for each bank,
every instance that matches the pattern of a ``bank_command`` or ``bank_read``
end of a row. The clock gate that drives the clock pin of these registers is
added to the group, so that each gated group and its gate are placed together.
Each bank gets a region as wide as its three macros and 30 um deep from the
band edge (``station_depth``), and the groups are placed into their regions by
global placement. A query that matches no instance stops the placement, so
that a renamed register cannot drop a station unseen. That stop was added
after the runs below, and was seen to end the placement on a copy of the table
in which the read station pattern of bank 10 named no register.

Three forms were placed and built to the tree stage from the R13 scan
database, with four threads.

A. Read and command stations with their gates (4,776 cells), the regions kept
   through the flow. Cells outside the groups were kept out of the regions,
   and the leaf buffers of most SRAM clock pins stood at a region's inner
   edge, about 30 um from their pins. Those pins became the latest sinks (up
   to 468.1 ps at SS, banks 3 to 5), and the skew rose to 77.9 ps.

B. As A, with the regions removed right after global placement, so that
   legalisation, repair and the tree see no fence. The skew fell to 32.6 ps
   and the insertion to 419.1 ps at SS. The latest registers were the write
   data stations of banks 0 and 5, which were still spread along their buses
   (up to 418.6 ps against 408.3 ps for the read stations).

C. As B, with the write data station of each bank (``command_wdata`` and its
   gate) in the group as well, 783 cells a bank and 9,396 in all. This form
   was routed and is the one in the flow, behind the setting
   ``station_regions``.

3. Results
==========

The bus plan figures are from ``make bus-plan``: at placement and at the tree
stage with the global routing estimate, routed with the SPEF of the ECO stage.
The routed R13 figures are those of its own check.
Clock figures are from ``make clock-report`` (tree stage with the placement
estimate, routed with the SPEF). Setup at SS and hold at FF are the stage
summary at the tree stage and ``make check-route`` on the routed design.

==================================  ==========  ==========  ==========  ==========
Figure                              R13         A           B           C
==================================  ==========  ==========  ==========  ==========
Segments passing, placement         62          78          76          73
Segments passing, tree stage        59          69          70          69
Segments passing, routed            68                                  91
Stations beyond reach, placement    10          0           0           0
Stations beyond reach, routed       10                                  0
Worst segment slack, tree (ps)      -124.2      -162.4      -210.7      -352.1
Worst segment slack, routed (ps)    +103.7                              +16.5
Tree insertion SS (ps)              460.5       468.1       419.1       423.0
Tree skew SS (ps)                   27.1        77.9        32.6        26.6
Tree skew TT / FF (ps)              27.1/37.2   74.6/72.7   33.4/38.2   26.4/30.2
Tree setup SS / hold FF (ps)        0.0/0.0     0.0/0.0     0.0/0.0     0.0/0.0
Routed insertion SS (ps)            482.6                               439.3
Routed skew SS (ps)                 75.9                                54.2
Routed skew TT / FF (ps)            60.1/52.9                           51.5/51.4
Routed setup SS / hold FF (ps)      +5.9/+13.4                          +11.5/+16.1
Router DRC markers                  0                                   0
Max slew misses, ECO stage          1                                   4
Cells, ECO stage                    130,353                             129,337
==================================  ==========  ==========  ==========  ==========

At placement and at the tree stage every failing row of A to C fails on
slack alone, in the global routing estimate. The route stage's summary after
its repairs at global route still read -195.7 ps (R13: -1.9 ps), while the
extracted routed design read -16.9 ps and the ECO stage closed it. Routed, the
worst segment (bank 4, read station to centre register) keeps 16.5 ps. The
read data segments from the SRAM to the read station are now 67 to 82 um long,
where R13 had up to 188 um.

.. code-block:: text

   read_data  4   384  bank_read  centre        165  290   16.5  2  5  M6/M5  M6/M7  ok
   write_data 6   384  row_write  bank_command  247  330   39.7  2  6  M6/M5  M6/M7  ok
   bus-plan: PASS, 91 segments

The routed clock of C meets the skew target at every corner (54.2 ps at SS
against 60), and its insertion at SS is 43.3 ps below R13's, but still over
380 ps. The latest register at SS is now in the FMA array, three buffer
levels above its gate.

4. Costs and open points
========================

* Global routing found 18,358 gcell edges over the adjusted capacity against
  5,541 for R13, all with free tracks. Detailed routing needed 12 iterations
  to reach 0 violations, where R13 needed 9.
* The route stage inserted 6,788 hold buffers, where R13's inserted 10,620.
  ``make cell-growth`` counts 23,953 repair cells and 17,582 hold cells
  against 16,791 and 24,308 for R13. Of the 6,726 fewer hold cells, 4,268
  stood before scan inputs.
* The ECO stage leaves four slew misses where R13 left one. The worst is
  744.9 ps against 320 ps at the input of a slew buffer on the path into
  ``u_ring_node.in_data[8]``, outside the stations. Its net (``net1631``, a
  ``BUFx2`` over 48 um) was routed with 223 um of wire, 206 um of it on M2 and
  M3, through the congested centre band. The sign-off's shift timing at SS
  reads the same miss (656 ps), so this layout is expected to fail the
  electrical limits until that net is repaired.

Not checked: the sign-off's slack and electrical groups were stopped after
25 minutes, before a verdict, and only their shift timing at SS had ended
(setup and hold met there). Equivalence of the routed netlist, the routed scan
shift, the GDS and the whole sign-off were not run. The placements were made
with four threads, and a run with another thread count may place differently.

5. State in the flow
====================

Form C stands in ``flow/place.tcl`` behind the setting ``station_regions``,
which is off, so the closing run R13 and its whole sign-off (run 12) keep the
placement without regions. With the setting off, placement at eight threads
gave a database byte for byte equal to R13's. Before the setting is turned
on, form C must be placed again at the flow's eight threads, its slew misses
on the ring inputs must be repaired, and the result must pass the whole
sign-off.
