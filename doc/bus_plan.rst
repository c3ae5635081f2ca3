..
   ===========================================================================
   bus_plan.rst : stations, lengths and layers of the bank buses
   ===========================================================================

##########################################
Oruro-PGO bank bus plan
##########################################

=============
1. Bank buses
=============

Each of the twelve banks of the block store is joined to the centre of the
block by three buses. The read data bus carries the bank's 384-bit word from
its read station to the crossbar centre register. The write data bus carries
the 384-bit write-back word from the row write station to the bank command
station. The command bus carries the read request from the issue register and
the write request from the row write station into the bank command station,
and from there address, ce and we to the three macros. Every bus is cut by
registers (stations) into segments of one clock cycle each.

The buses of one bank are listed below, with the command bus split by its
three sources. The bank index b runs from 0 to 5 in
the north row (``g_north[b]``) and from 6 to 11 in the south row
(``g_south[b]``).

==============  =====  ================================  ==================================
Bus             Bits   Signals                           Stations
==============  =====  ================================  ==================================
Read command    13     ``rd_valid``, ``rd_bank``,        issue register, bank command
                       ``rd_addr``                       station
Write command   14     ``wr_*_valid``, ``wr_*_all``,     row write station, bank command
                       ``wr_*_bank``, ``wr_*_addr``      station
Macro command   10     ce, we, address                   bank command station, SRAM
Read data       384    SRAM ``rd_out``, ``rd_data``      SRAM, bank read station, centre
                                                         register
Write data      384    ``wr_*_data``, SRAM ``wd_in``     row write station, bank command
                                                         station, SRAM
==============  =====  ================================  ==================================

The segments that all banks share lie inside the centre band: centre register
to operand registers on the read path, and result register, centre write
station and the two row write stations on the write path.

=================
2. Station chains
=================

2.1 Read path
-------------

A read takes L_RD = 5 cycles from the issue register to a lane operand
register. The stations and the instances that hold them are listed below.

=====  ====================  ======================================  ===========
Edge   Station               Instances                               Placement
=====  ====================  ======================================  ===========
E0     issue register        ``u_seq.issue_*``                       centre
E1     bank command station  ``u_store.g_*[b].u_bank.command_*``     bank b
E2     SRAM                  ``u_store.g_*[b].u_bank.g_macro*``      bank b
E3     bank read station     ``u_store.g_*[b].u_bank.read_data*``    bank b
E4     centre register       ``u_xbar.centre_data*``                 centre
E5     operand register      ``u_array.*``                           centre
=====  ====================  ======================================  ===========

Between E3 and E4 the word passes the OR chain of its row. The chain has no
registers of its own, so it is part of the segment from the read station to
the centre register.

2.2 Write path
--------------

A write-back takes L_WB = 4 cycles from the result register to the SRAM
write. Its stations are listed below.

=====  ====================  =========================================  ===========
Edge   Station               Instances                                  Placement
=====  ====================  =========================================  ===========
E0     result register       ``u_array.g_result_part*``,                centre
                             ``u_array.result_*``
E1     centre write station  ``u_xbar.write_*``                         centre
E2     row write station     ``u_xbar.north_*``, ``u_xbar.south_*``     centre
E3     bank command station  ``u_store.g_*[b].u_bank.command_*``        bank b
E4     SRAM write            ``u_store.g_*[b].u_bank.g_macro*``         bank b
=====  ====================  =========================================  ===========

==================================
3. Floorplan and station positions
==================================

3.1 Geometry
------------

Station positions are taken from the placed floorplan. The centre band lies
between the macro rows at y = 86.16 um and y = 180.60 um, and the core centre
is at (264.60, 133.38) um. The centre region is the part of the band as wide
as the gap of the south row, from x = 192.64 um to x = 356.56 um. The banks
occupy the macro columns given below, each 84 um deep from its core edge.

=====  ======  ==================  ================================
Bank   Row     x (um)              Band edge point (um)
=====  ======  ==================  ================================
0      north   2.16 to 57.32       (29.74, 180.60)
1      north   62.32 to 117.48     (89.90, 180.60)
2      north   117.48 to 172.64    (145.06, 180.60)
3      north   356.56 to 411.72    (384.14, 180.60)
4      north   411.72 to 466.88    (439.30, 180.60)
5      north   471.88 to 527.04    (499.46, 180.60)
6      south   22.16 to 77.32      (49.74, 86.16)
7      south   82.32 to 137.48     (109.90, 86.16)
8      south   137.48 to 192.64    (165.06, 86.16)
9      south   356.56 to 411.72    (384.14, 86.16)
10     south   411.72 to 466.88    (439.30, 86.16)
11     south   471.88 to 527.04    (499.46, 86.16)
=====  ======  ==================  ================================

3.2 Planned positions
---------------------

The bank command station and the bank read station of bank b are planned at
the middle of the bank's band edge, where the macro pins face the band. The
SRAM station is the centre of the bank's three macros, because the macro pins
run along the whole 84 um pin edge (``rd_out`` in the outer 37 um, control
pins at the band end). Every centre station is planned at the core centre.

A placed station must meet one of two rules. A bank station lies with its
centroid within 50 um (Manhattan distance) of its bank's macros. A centre
station lies with its centroid inside the centre region.

The flow can place the bank stations by this plan (setting
``station_regions``). Before global placement it then finds the instances of
every ``bank_command`` and ``bank_read`` station in the table of section 4.3,
adds the clock gates of their registers, and holds each bank's group in a
region as wide as the bank's macros and 30 um deep from the band edge. The
regions are removed before legalisation, so that clock and repair buffers can
stand among the station registers. The write data station of each bank and
its clock gate join the bank's group as well. The setting is on from
run R14, and in the closing run R19.

===========
4. Segments
===========

4.1 Lengths and repeaters
-------------------------

The length of a segment is the Manhattan distance between the planned
positions of its two stations. Its limit is that length plus 60 um for the
spread of a station's registers, rounded up to 10 um and never above the
400 um wire budget of one segment. All segments are within that budget, so no
bus needs the spare cycle of the latency limits.

Repeaters are planned at one every 100 um of wire. In the kit's layer values a
100 um piece of M6 has 1.19 kOhm and 17.6 fF, so its own wire delay (0.38 RC,
about 8 ps) stays small beside the delay of the repeater that drives it. The
planned count of a bit is the length divided by 100 um, rounded up, less one.

The long segments of each bank are listed below. The issue register to bank
command station, the row write station to bank command station and the bank
read station to centre register segments all run between the band edge point
of the bank and the core centre, so they share one length.

=====  ===========  ==========  ===========
Bank   Length (um)  Limit (um)  Repeaters
=====  ===========  ==========  ===========
0      282.1        350         2
1      221.9        290         2
2      166.8        230         1
3      166.8        230         1
4      221.9        290         2
5      282.1        350         2
6      262.1        330         2
7      201.9        270         2
8      146.8        210         1
9      166.8        230         1
10     221.9        290         2
11     282.1        350         2
=====  ===========  ==========  ===========

A row write station drives the same write data and write command into all
six banks of its row. Each of its bits is therefore a tree that spans the row
(about 470 um along the band edge from bank 0 to bank 5, plus the 47 um drop
from the centre), and the table gives the branch to each bank.

The segments inside a bank (bank command station to SRAM on the command and
write data buses, SRAM to bank read station on the read data bus) are 42 um
long for every bank, with a limit of 110 um and no planned repeater. The seven
segments that the banks share lie at the core centre, with a limit of 60 um
and no planned repeater.

4.2 Layers
----------

The long segments are planned on M6 along the rows with drops on M5, as M6
runs over the macros, which block only M1 to M4. The segments inside a bank
are planned on M4 and M5 in the pin channels, and the shared segments in the
centre on M2 and M3. The router chooses the layers, so the check reports the
two layers that carry the most wire on the worst path of each segment.

4.3 Table
---------

``flow/bus_plan.csv`` holds one row for each segment, 91 rows in all, with the
columns below. Instance patterns are lists of names separated by spaces, in
which ``*`` matches any text.

=========================  ======================================================
Column                     Content
=========================  ======================================================
``bus``                    ``command``, ``read_data`` or ``write_data``
``bank``                   0 to 11, or ``all``, ``north``, ``south`` for shared
                           segments
``width``                  bits carried
``from_station``           launching station
``to_station``             capturing station
``from_instance_pattern``  instances of the launching station
``to_instance_pattern``    instances of the capturing station, clock gates
                           included
``max_length_um``          length limit of section 4.1
``layer_pair``             planned layers, horizontal first
``planned_repeaters``      planned repeaters a bit
=========================  ======================================================

Station names are ``issue``, ``bank_command``, ``sram``, ``bank_read``,
``centre`` and ``operand`` on the read path and ``result``, ``centre_write``,
``row_write``, ``bank_command`` and ``sram`` on the write path.
``bank_command``, ``sram`` and ``bank_read`` are bank stations, the others
centre stations.

========
5. Check
========

``make bus-plan`` runs ``scripts/check_bus_plan.tcl`` in the layout tool on the
latest database (routed when it exists, else placed) with
``constraints/func.sdc``. For every row it finds both stations by their
patterns, applies the placement rule of section 3.2, measures the distance
between the station centroids against ``max_length_um`` and reports the worst
setup slack of the paths from one station to the other. It fails on a missing
station, a misplaced station, a segment over its limit, negative slack or a
pair of stations with no timed path. The report is written to
``build/plan/bus_plan.rpt``.

Parasitics come from the routed SPEF when there is one, from extraction of the
routed wires when there is no SPEF, and otherwise from global routing of the
placed design with the kit's layer values. Clocks are propagated only when the
database holds a clock tree. The first lines of the report name the source of
the parasitics and the state of the clocks. ``PLAN_DB`` and ``PLAN_SPEF`` on
the make command line select another database or parasitics file.

==========
6. Results
==========

The closing run R19 passes all 91 segments with its extracted parasitics
(SPEF) and propagated clocks, and no station lies beyond its reach (run 21).
The slacks rest on the typical-only SRAM view with its 10% derate, so they are
estimates. The outcome by kind of segment is listed below. Repeaters are the
buffers and inverters on the worst path of each segment after routing.

========================================  =====  =====  ===========  ==========  ===========
Segment                                   Rows   Pass   Worst slack  Repeaters   Longest
                                                        (ps)         found       (um)
========================================  =====  =====  ===========  ==========  ===========
Command, issue to bank command            12     12     165.9        0 to 3      306
Command, row write to bank command        12     12     125.0        2 to 5      311
Command, bank command to SRAM             12     12     378.2        2 to 5      96
Read data, SRAM to bank read              12     12     287.3        0 to 2      82
Read data, bank read to centre            12     12     71.8         3 to 8      256
Read data, centre to operand              1      1      89.6         2           49
Write data, result to centre write        1      1      322.8        2           24
Command, result to centre write           1      1      427.7        1           4
Write data, centre write to row write     2      2      425.3        1           19
Command, centre write to row write        2      2      324.8        1           9
Write data, row write to bank command     12     12     93.6         3 to 6      312
Write data, bank command to SRAM          12     12     349.4        1 to 6      62
Total                                     91     91
========================================  =====  =====  ===========  ==========  ===========

The read data segment from bank 10's read station to the centre has the
least slack (71.8 ps). On the worst paths of the 48 long segments, M6 is
among the two layers with the most wire on 39 and M7 on 22. The routed
repeater count is above the planned one on 42 of the 48 long segments, equal
on 4 and below on 2.

In R18 (run 20), built from the RTL before the update stream's latest
change, the least slack was 23.8 ps, on the read data segment from the centre
register to the operand registers. In R16 (run 17), built from the RTL before the update stream's change, the
least slack was 11.0 ps, on the write data segment from the row write station
to bank 0's command station.

In R14 (run 15), routed from the same placement before the grid change of
the block specification, section 9.7 (Power grid), the least slack was
16.5 ps, on the read data segment from bank 4's read station to the centre,
and the write data segments from the row write station had 39.6 ps or more.
The new routing and its ECO moved these figures.

Both latencies hold for every bank in the store testbench
(``tests/unit/store``, ``make store-latency``), which counts the cycles of
each bank's reads and write-backs.

=====  =======================  =======================
Bank   L_RD (cycles, limit 6)   L_WB (cycles, limit 6)
=====  =======================  =======================
0-11   5                        4
=====  =======================  =======================

The full report of ``make bus-plan`` on R19 follows, one row per segment
with its width, stations, length, worst slack, planned and found repeaters,
and planned and used layers.

.. literalinclude:: bus_plan_routed.txt
   :language: text

R13, the closing run before the station regions, passed 68 of the 91
segments. Every segment had positive slack there too, but the read stations
of banks 0, 1, 4, 5, 6, 10 and 11 lay 78 to 149 um from their banks, where
the placer drew them toward their loads at the centre, and the command
registers of banks 0, 5 and 11 lay 59 to 71 um from theirs.
