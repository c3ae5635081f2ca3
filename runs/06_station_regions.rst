..
   ---------------------------------------------------------------------------
   06_station_regions.rst : bank station regions tried on the bus plan
   ---------------------------------------------------------------------------

=============================================
Run 06: placement regions for bank stations
=============================================

The bus plan check of R8 fails 23 of 91 segments, all on placement. Every
segment has positive slack (the read segments from bank station to centre
have 127 to 190 ps), but placement spreads the read stations of the outer
banks along their buses toward the centre, and three command stations lie
just past the 50 um reach.

.. code-block:: text

   read_data  0  384  sram  bank_read  184  110  169.0  0  2  M4/M5  M5/M6  FAIL bank_read 115 um from bank 0
   read_data  5  384  sram  bank_read  186  110  171.6  0  3  M4/M5  M6/M7  FAIL bank_read 148 um from bank 5
   command    5   13  issue bank_command 153 350 211.5  2  5  M6/M5  M4/M5  FAIL bank_command 67 um from bank 5

Two runs put the station registers of each bank into an inclusive placement
region along the bank's inner edge, from the same scan database. Global
placement kept every grouped cell inside its region (0 of 783 outside in a
trial placement), and the placed slack stayed at 0.0 ps.

A. All of each bank's own registers and clock gates (read data, command and
   write data, 783 cells a bank) in a region 40 um deep.

B. Only the read and command stations (read data, command enable, address
   and their clock gates) in a region 45 um deep, with the write data free.

Both runs disturbed the clock tree. The builder balanced the dense groups at
the banks' edges against the rest far worse than before.

==============================  ==========  ==========  ==========
Figure                          R8          A           B
==============================  ==========  ==========  ==========
Skew at the tree stage, SS      32.9 ps     49.7 ps     94.2 ps
Skew with SRAM pins, SS         32.9 ps     80.0 ps     137.7 ps
Setup at global route, SS       0.0 ps      -102.8 ps
Detailed route violations       0           330 to 363
==============================  ==========  ==========  ==========

In run A the worst paths ran from the row write station to the write data
registers of bank 0, whose clock came 100 ps before the launch clock, and
through the sequencer with 67 ps of the same skew. Detailed routing stayed at
330 to 363 violations from the sixth to the eighth iteration (congestion
35/25 at the corner of bank 3, x = 356 um), so the run was stopped. Run B was
stopped after the tree stage because of its skew.

Neither change went into the flow. The bus plan stays open in
signoff/pending. The next attempt has to place the stations and build the
tree together, for example with the station groups as sinks of their own
branches below the taps.
