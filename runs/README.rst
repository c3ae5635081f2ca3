..
   ---------------------------------------------------------------------------
   README.rst : table of the implementation runs
   ---------------------------------------------------------------------------

====================
Implementation runs
====================

Each run that decided something has a record in this folder. The table gives
the stage each run reached and its main figures: setup at SS and hold at FF in
functional mode, global-route overflow, router DRC markers and standard-cell
area without fill and taps. Slack figures before the clock tree are taken with
ideal clocks. An empty cell was not measured in that run.

====  ==============================  ==============  =========  =========  ==========  ========  =====  =========
Run   Content                         Stage           WNS (ps)   TNS (ns)   Hold (ps)   Overflow  DRC    Area um2
====  ==============================  ==============  =========  =========  ==========  ========  =====  =========
01    first placement, LANES = 6      placement       -180.9     -128
01    SLVT in repair, fanout 24       placement       0.0        0.0
02    synthesis by lane count         synthesis
03    trial netlist, LANES = 2        placement       0.0        0.0
04    R2, first tree and route        detailed route  -65.3      -0.07      0.0         0         0      20,343
04    R3, chain 15 ports on ring_clk  detailed route  0.0        0.0        +5.2        0         0      20,997
04    R8, hold margin 20 ps           detailed route  0.0        0.0        +8.6        0         0      21,754
05    full sign-off of the routed     sign-off
      block
====  ==============================  ==============  =========  =========  ==========  ========  =====  =========

Run 04 holds the tree structures that were tried before these two routes, and
why the first of them failed.
