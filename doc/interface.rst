..
   ===========================================================================
   interface.rst : Oruro-PGO ports, registers and DRAM layouts
   ===========================================================================

##########################################
Oruro-PGO pose-graph optimizer, interface
##########################################

The host controls the block through 32-bit registers on the 16-bit register
ring. The block reads its graph from DRAM and writes the poses back through an
AXI4 manager on the core clock, and it signals the end of a job on two level
interrupts. This document gives what is seen at the ports and registers. The
function behind them is given in the block specification.

========
1. Ports
========

All port names are fixed, and the exact pin positions are given with the
floorplan in the block specification. The budget is the external input or
output delay in ``func`` mode, referred to the clock in the clock column.
Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output loads 5 fF,
except the two clock inputs, which are driven by ``BUFx4_ASAP7_75t_R``. The
ports are listed below.

======================  =====  =====  ==========  ==========  ===================
Port                    Dir    Width  Clock       Budget      Side
======================  =====  =====  ==========  ==========  ===================
``clk``                 in     1                              south, at the
                                                              southwest corner
``ring_clk``            in     1                              west
``rst_n``               in     1      async       833 ps max  south
``ring_rst_n``          in     1      async       833 ps max  west
``m_axi_arid``          out    4      clk         330 ps      south, centre
``m_axi_araddr``        out    40     clk         330 ps      south, centre
``m_axi_arlen``         out    8      clk         330 ps      south, centre
``m_axi_arsize``        out    3      clk         330 ps      south, centre
``m_axi_arburst``       out    2      clk         330 ps      south, centre
``m_axi_arvalid``       out    1      clk         330 ps      south, centre
``m_axi_arready``       in     1      clk         330 ps      south, centre
``m_axi_rid``           in     4      clk         330 ps      south, centre
``m_axi_rdata``         in     128    clk         330 ps      south, centre
``m_axi_rresp``         in     2      clk         330 ps      south, centre
``m_axi_rlast``         in     1      clk         330 ps      south, centre
``m_axi_rvalid``        in     1      clk         330 ps      south, centre
``m_axi_rready``        out    1      clk         330 ps      south, centre
``m_axi_awid``          out    4      clk         330 ps      south, centre
``m_axi_awaddr``        out    40     clk         330 ps      south, centre
``m_axi_awlen``         out    8      clk         330 ps      south, centre
``m_axi_awsize``        out    3      clk         330 ps      south, centre
``m_axi_awburst``       out    2      clk         330 ps      south, centre
``m_axi_awvalid``       out    1      clk         330 ps      south, centre
``m_axi_awready``       in     1      clk         330 ps      south, centre
``m_axi_wdata``         out    128    clk         330 ps      south, centre
``m_axi_wstrb``         out    16     clk         330 ps      south, centre
``m_axi_wlast``         out    1      clk         330 ps      south, centre
``m_axi_wvalid``        out    1      clk         330 ps      south, centre
``m_axi_wready``        in     1      clk         330 ps      south, centre
``m_axi_bid``           in     4      clk         330 ps      south, centre
``m_axi_bresp``         in     2      clk         330 ps      south, centre
``m_axi_bvalid``        in     1      clk         330 ps      south, centre
``m_axi_bready``        out    1      clk         330 ps      south, centre
``irq_done``            out    1      clk         420 ps      south, centre
``irq_error``           out    1      clk         420 ps      south, centre
``ring_in_data``        in     16     ring_clk    5.0 ns      west, mid-height
``ring_in_valid``       in     1      ring_clk    5.0 ns      west, mid-height
``ring_out_data``       out    16     ring_clk    5.0 ns      east, mid-height
``ring_out_valid``      out    1      ring_clk    5.0 ns      east, mid-height
``scan_en``             in     1                  static      south
``scan_in``             in     16     clk         330 ps      south
``scan_out``            out    16     clk         330 ps      south
======================  =====  =====  ==========  ==========  ===================

The two resets are bounded by a maximum delay of one core period into their
synchronisers and have no hold check. ``scan_en`` must be 0 in ``func`` mode.
Chain 15 holds the ``ring_clk`` flops, so ``scan_in[15]`` and ``scan_out[15]``
are referred to ``ring_clk`` in both modes, with the same 330 ps in ``func``,
while the other scan ports are referred to ``clk``. In ``shift`` mode both
clocks run at 10 ns, ``scan_en`` is 1, and every synchronous port has a budget
of 3.0 ns. ``scan_out`` is 0 in the RTL and is connected to
the chains when scan is inserted.

``irq_done``, ``irq_error``, ``ring_out_data``, ``ring_out_valid`` and the AXI
VALID, READY, address and data outputs come straight from flops. The AXI4
signals that the table does not list (lock, cache, prot, qos, region and
user) are not present, and the NoC side uses their default values.

===============
2. AXI4 manager
===============

2.1 Transfers
-------------

Every burst is INCR with a beat size of 16 bytes (``arsize`` and ``awsize``
of 3'b100). A transfer is cut into bursts of at most 16 beats. Each burst
takes the least of 16 beats, the beats left to the next 4 KB boundary and the
beats left in the transfer, so no burst crosses a 4 KB boundary. All reads use
ID 0 and all writes use ID 1, and ``rid`` and ``bid`` are ignored. The block
makes the transfers below.

==========  ========  =======================  =====================================
Phase       Channel   Address                  Beats
==========  ========  =======================  =====================================
LOAD        read      MAP_BASE                 256 (the 4 KB map)
LOAD        read      POSE_BASE                3P
LINEARIZE   read      EDGE_BASE + 256e         13 for every edge e, every iteration
STORE       write     POSE_BASE                3P
==========  ========  =======================  =====================================

The map takes 16 bursts when MAP_BASE is a multiple of 256 bytes and 17
otherwise. An edge record is one burst of 13 beats unless it crosses a 4 KB
boundary, which happens when (EDGE_BASE + 256e) mod 4096 is above 3,888, and
then it is split in two.

2.2 Reads
---------

At most two read bursts are outstanding, and at most one AR is raised every
two cycles. A burst is outstanding from the cycle its ARVALID rises until its
RLAST beat has been taken. An AR is issued only when the 16-beat read FIFO has
room for every beat of every outstanding burst and of the new one. ``rready`` is therefore high at all times, except during core reset and
the first cycle after it. RLAST closes a burst. An RRESP of OKAY (0) or EXOKAY
(1) is accepted.

2.3 Writes
----------

One write burst is in flight at a time. WVALID can rise in the cycle after
AWVALID rises, without waiting for the AW handshake. The next AW waits for the
B response of the previous burst. WSTRB is all ones, and a BRESP of OKAY or
EXOKAY is accepted. ``bready`` is high at all times, except during core reset
and the first cycle after it.

2.4 Errors and drain
--------------------

An RRESP or BRESP of SLVERR (2) or DECERR (3) ends the job with the error
AXI_SLVERR or AXI_DECERR. The first such response wins, and an R response wins
over a B response in the same cycle. On an error or
abort the manager drains. It issues no new AR or AW and holds every raised
VALID until its handshake. It sends every owed W beat, and every beat that
enters the W output register after the drain starts has WSTRB zero (and zero
data where the job had not supplied it). It accepts every owed R beat, which
is discarded, and every B response. The job reports its error only when
nothing is outstanding.

The drain takes effect at the second ``clk`` edge after the handshake of the
failing R or B beat. An AR or AW can still be raised at the first edge, and
none is raised from the second edge on. Every W beat loaded into the output
register from the second edge on has WSTRB zero. For an ABORT the drain takes
effect two ``clk`` edges after the CSR file raises its acknowledge, which is
before the write response of the ABORT leaves the ring node.

==============
3. DRAM layout
==============

All data is little endian in 128-bit beats, and all base addresses are 16-byte
aligned. Every structure must lie below 2^40. Word m of beat n (bits
[32m+31:32m]) is word 4n+m of the structure.

The block map is 1,024 words (4 KB) at MAP_BASE, in the word format of the
block specification (diagonal and entry words).

Pose p lies at POSE_BASE + 48p as 12 words in three beats, which is the pose
memory word. Words 0 to 8 are R in row-major order and words 9 to 11 are t,
all FP32. The block writes the poses back to the same place in the same
format.

Edge e lies at EDGE_BASE + 256e. The block reads its first 13 beats (52
words), laid out as follows. Words 52 to 63 are not read.

=========  ============  ==================================================
Word       Bits          Content
=========  ============  ==================================================
0          [15:0]        pose i
0          [31:16]       pose j (ignored for a prior edge)
1          [7:0]         type: 0 relative, 1 prior (others are CONFIG)
1          [31:8]        ignored
2 to 3                   ignored
4 to 12                  Rm, row-major
13 to 15                 tm
16 to 51                 Omega, 6x6 row-major, full symmetric
=========  ============  ==================================================

================
4. Register ring
================

4.1 Flits and packets
---------------------

The ring carries 16-bit flits on ``ring_clk``. A packet is a run of
consecutive cycles with ``ring_in_valid`` high, and packets are separated by
at least one idle cycle. The first flit of a packet is a header with the
fields below.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
[15:14]    kind         0 read request, 1 write request, 2 read response,
                        3 write response
[13:8]     destination  node id
[7:2]      source       node id
[1]        error        set in a response that failed, ignored in a request
[0]        reserved     0
=========  ===========  =====================================================

The packets have the lengths and flit order shown next. The address flit
holds the CSR word address in bits [7:0] and 0 in bits [15:8].

===============  ======  ==================================================
Packet           Flits   Order
===============  ======  ==================================================
read request     2       header, address
write request    4       header, address, data[15:0], data[31:16]
read response    3       header, data[15:0], data[31:16]
write response   1       header
===============  ======  ==================================================

4.2 Node behaviour
------------------

The node id is ``RING_NODE_ID`` (9). Every input flit is registered first. A
packet whose destination is not 9 is forwarded unchanged, with its framing,
through an 8-flit buffer. A foreign flit on ``ring_in`` in cycle n is on
``ring_out`` in cycle n+3 while no response is queued or being sent, and the
node keeps at least one idle cycle between any two packets it sends.

A request to node 9 is decoded on the idle cycle after its last flit and is
answered with a response to its source, carrying 9 as its source. The table
below gives the outcome of every packet addressed to node 9.

=============================================  =================================
Packet to node 9                               Outcome
=============================================  =================================
read request of 2 flits, write request of 4    served, normal response
flits, address bits [15:8] zero
request with address bits [15:8] nonzero       error response, no access
read of an unmapped address, write to an       error response, no effect
unmapped or read-only register
request while the core is not ready            error response, no effect
request of the wrong length                    dropped, no response
request with header bit [0] set                dropped, no response
response packet                                consumed and ignored
=============================================  =================================

A read response carries the register value, and an error response carries
data 0. A request is in service from the idle cycle that ends it until its
response starts to go out. A later request whose ending idle cycle is on
``ring_in`` in cycle n meets it in service when the header of that response is
on ``ring_out`` in cycle n+2 or later, and meets an owed error response when
the header of the error response is on ``ring_out`` in cycle n+3 or later. The
node starts a response with its header on ``ring_out`` in cycle h only when the
output was idle in cycle h-1, no other response is being sent, and the flits in
the buffer plus the flits of the response are at most 6. The flits in the
buffer are the foreign flits that were on ``ring_in`` in cycle h-3 or earlier
and are not yet sent. A response that may start goes ahead of waiting foreign
flits. Foreign flits that arrive meanwhile wait in the buffer and follow the
response after one idle cycle, so their latency grows by the length of the
response plus one. The extra delay shrinks by one for every idle input cycle
beyond the first between packets, and the buffer cannot overflow.

On a ring that carries packets with exactly one idle cycle between them, an
answered read request leaves one more flit in the buffer, because its response
and idle cycle take four output cycles where the request freed three. An
answered write request leaves three fewer. After a few reads in such traffic a
response waits until enough idle cycles beyond the first have arrived, so the
ring must leave one such cycle for each read that the hosts expect answered.

4.3 Framing after reset
-----------------------

``ring_out_valid`` is low and no flit is accepted while the ring logic is in
reset. After reset, and after a malformed packet, the node decodes nothing
until it has seen ``ring_in_valid`` low, so it never takes the middle of a
packet for a header.

Edges are counted from the first ``ring_clk`` rising edge after
``ring_rst_n`` rises (edge 1). The reset synchroniser releases the node at
edge 2, and the first flit that the node accepts is the one sampled at edge 3.
It is taken as a header when ``ring_in_valid`` was low at edge 2. Flits
sampled at edges 1 and 2 are ignored.

=====================
5. Control and status
=====================

5.1 Register map
----------------

The registers are 32 bits wide at word addresses 0x00 to 0x11. Unlisted bits
read 0 and ignore writes. HWCFG is shown for the built ``LANES`` = 2.

=======  ==============  ======  =============  ===========================================
Addr     Name            Access  Reset          Fields
=======  ==============  ======  =============  ===========================================
0x00     ID              RO      0x5047_4F01
0x01     HWCFG           RO      0x0000_0C02    [3:0] lanes, [15:8] banks (12)
0x02     CTRL            WO      0x0000_0000    [0] START, [1] ABORT (write 1, reads 0)
0x03     STATUS          RO      0x0000_0000    [0] busy, [1] done, [2] error, [7:4] phase,
                                                [15:8] error code, [23:16] iterations
                                                completed (0 to K-1 in phases 2 to 6, K
                                                from STORE on)
0x04     IRQ             W1C     0x0000_0000    [0] done, [1] error
0x05     NUM_POSES       RW      0x0000_0000    [8:0]
0x06     NUM_EDGES       RW      0x0000_0000    [15:0]
0x07     NUM_ITERS       RW      0x0000_0000    [7:0]
0x08     MAP_BASE_LO     RW      0x0000_0000    [31:4] address bits 31:4
0x09     MAP_BASE_HI     RW      0x0000_0000    [7:0] address bits 39:32
0x0A     POSE_BASE_LO    RW      0x0000_0000    [31:4] address bits 31:4
0x0B     POSE_BASE_HI    RW      0x0000_0000    [7:0] address bits 39:32
0x0C     EDGE_BASE_LO    RW      0x0000_0000    [31:4] address bits 31:4
0x0D     EDGE_BASE_HI    RW      0x0000_0000    [7:0] address bits 39:32
0x0E     UPD_COUNT       RO      0x0000_0000    updates issued since START
0x0F     UPD_CYCLES      RO      0x0000_0000    update-issue cycles since START
0x10     JOB_CYCLES      RO      0x0000_0000    cycles from START to the return to IDLE
0x11     ERR_INFO        RO      0x0000_0000    [15:0] index of the failing item
=======  ==============  ======  =============  ===========================================

A job latches NUM_POSES, NUM_EDGES, NUM_ITERS (K) and the bases at START, and
the configuration registers can be written at any time. STATUS.phase uses the
phase codes of the block specification (0 IDLE to 8 DRAIN), and STATUS.error
code and ERR_INFO use its error codes and rules (1 AXI_SLVERR to 6 ABORT).
STATUS.busy is high in every phase other than IDLE, DRAIN included. A START
that is taken clears STATUS.done, STATUS.error, the error code, ERR_INFO and
the three counters, and leaves IRQ unchanged. The counters then count during
the job and hold their values after it. The counters wrap at 2^32.

5.2 Interrupts
--------------

``irq_done`` is IRQ[0] and ``irq_error`` is IRQ[1]. Both are levels. IRQ[0]
is set when a job ends without error, and IRQ[1] when a job ends with an
error or abort, in the same cycle as STATUS.done or STATUS.error. Writing 1 to
a bit clears it.

5.3 CSR handshake
-----------------

The ring node on ``ring_clk`` and the CSR file on ``clk`` exchange every
access by a four-phase handshake on levels. Each side samples the other
side's level through a two-flop synchroniser, and the data beside each level
is held stable while the level is high. One access takes the four steps
below.

=====  ===============  ========================================================
Step   Side             Action
=====  ===============  ========================================================
1      ring node        waits until it sees ack low, holds write, addr[7:0] and
                        wdata[31:0] stable and raises req
2      CSR file         sees req high, performs the access, holds rdata[31:0]
                        and err stable and raises ack
3      ring node        sees ack high, takes rdata and err, lowers req and sends
                        the response
4      CSR file         sees req low and lowers ack
=====  ===============  ========================================================

The core also sends a core-ready level to the ring side through its own
synchroniser. The node raises req only while core-ready is high. If
core-ready falls while req is high, the node lowers req and sends an error
response. If the ring side sees ack rise and core-ready fall in the same
cycle, the ack wins and the response is normal.

After a core reset, core-ready stays low for 48 ``clk`` cycles (40 ns, four
``ring_clk`` periods) and then until the core has seen req low through its
synchroniser, which by then holds only samples taken after the reset. The
ring side therefore samples every core reset as core-ready low at least three
times, whatever the phase of the two clocks. A request that the ring side
raised on a stale high sample is refused and dropped before the core becomes
ready, and the ring side never waits for an acknowledge that will not come.
The hold assumes that ``ring_clk`` is at most 12 times slower than ``clk``.
The read data and err registers of the CSR file have no reset, so a core
reset after ack has risen does not change what the ring side samples.

After an error response no effect of the access remains. Either the access
was not carried out, or it was carried out just before the core reset that
caused the error and the reset undid it. A normal response means that the
access was carried out once. A host can therefore repeat a refused access.

======================
6. Resets at the ports
======================

Both resets are asynchronous and active low, and each is synchronised in its
own domain. A reset pulse must span at least two rising edges of its clock.
The outputs of the domain reach their reset values by the fourth edge after
the reset input falls (two synchroniser edges, the reset edge, and one edge
for the unknown phase of the input). No port accepts a transfer while the
logic behind it is in reset. The effect of each reset at the ports is listed
below.

=================  ============================================================
Reset              Ports
=================  ============================================================
``rst_n``          Every AXI VALID and READY output is low, and the
                   interrupts and CSRs return to their reset values. The ring
                   node goes on forwarding and answers requests to node 9 with
                   an error until the core is ready.
``ring_rst_n``     ``ring_out_valid`` is low and ``ring_in_valid`` is ignored.
                   The AXI port and the interrupts are not affected, and a
                   running job goes on. If req was already high, the core
                   still carries out that access, but its response is lost.
=================  ============================================================

The first accesses after a reset end have the outcomes below.

* After ``ring_rst_n`` rises, the first flit accepted is the one sampled at
  ring edge 3 (section 4.3).
* After ``rst_n`` rises, core-ready rises after ``clk`` edge 51, counted from
  the first edge that samples ``rst_n`` high (two synchroniser edges, the
  48-cycle hold and one edge to check req), or later while req is high. The ring side sees it at the second ``ring_clk`` edge after it
  rises. A request whose end is decoded before then gets an error response
  with no effect.
* ``rready`` and ``bready`` go high one ``clk`` cycle after the synchronised
  core reset ends. No AR or AW is issued before a job starts.

``rst_n`` must be asserted only together with the reset of the adjacent NoC
router, because a core reset drops any AXI burst in progress.

======================
7. Concurrent requests
======================

The table below gives the outcome wherever two requests can meet on one
address or resource, or states that the order is free.

==============================================  ==============================================================
Case                                            Outcome
==============================================  ==============================================================
START while busy, DRAIN included                Ignored. The write gets a normal response.
ABORT while idle                                Ignored. The write gets a normal response.
ABORT during DRAIN, or in the cycle a job       Ignored. The job ends with its own outcome.
reaches DRAIN
START and ABORT in one write                    START is taken when idle, ABORT when busy. The other bit is
                                                ignored.
Configuration write during a job                Accepted. The running job keeps the values latched at START.
Read of STATUS or a counter during a job        Returns the current value.
W1C of an IRQ bit in the cycle the job sets it  The set wins and the bit stays 1.
START while IRQ bits are set                    IRQ is unchanged. The host clears it by W1C.
Write to an RO or unmapped address              Error response, no effect.
Second request to node 9 while one is in        Error response from a one-entry reject slot. At a packet
service                                         boundary the response of the request in service goes first
                                                if it is ready, otherwise the error response starts as soon
                                                as the start rule of section 4.2 allows.
Third request while one is in service and one   Dropped, no response.
error response is still owed
Request to node 9 while the core is in reset    Error response, no effect.
or not yet ready
Core reset while a request waits for ack        The request gets an error response and is not carried out.
Core reset just after the core served a         Error response if the reset cuts ack before the ring side
request                                         has seen it, normal response otherwise. The reset undoes
                                                the access in both cases.
Request raised on a stale core-ready after a    Refused with an error response before the core is ready,
short core reset                                never carried out.
Ack and a falling core-ready seen together      The ack wins and the response is normal.
Ring reset while req is high                    The core carries out the access and the response is lost.
Foreign packet while the node sends a           The packet waits in the forwarding buffer and follows after
response                                        an idle cycle.
Errors from two sources in one cycle            The code is taken in the order AXI, map word, computation,
                                                ABORT.
Second AXI error response                       Ignored. The first one sets the error code.
Read of a block before its write has landed     The scoreboard holds the read until the write has landed.
Read and write on one bank in one cycle         Never issued. The reservation table moves the read to a
                                                later cycle.
Two updates to one target block                 The later one reads the block after the earlier one has
                                                landed. The order is column order.
Two edges updating one H block                  As two updates, in edge order.
R beats and B responses during a drain          The order is free. Both are accepted.
==============================================  ==============================================================

====================
8. Integration notes
====================

8.1 Clock latency on the core-clock ports
-----------------------------------------

The budgets of the AXI ports and the interrupt outputs in section 1 count from
the mean clock arrival at the block's registers, not from the ``clk`` pin. The
SoC registers on the far side of these ports (the NoC router's AXI registers
and the interrupt capture registers) are therefore assumed to be clocked at
that latency, measured from the same ``clk`` edge at the block's pin. A SoC
latency above the mean by d ps takes d ps of setup slack from the inputs and of
hold slack from the outputs, and a latency below the mean does the reverse.

The table below gives, for each corner, the block's mean arrival and the range
of SoC latency in which every AXI and interrupt path still meets setup and
hold. It comes from the worst slack of each interface in ``make clock-report``
on the routed run R19 (runs 21 and 22), which prints the range for each
interface.

=======  ===========  ===============  ===============  =====================================
Corner   Mean (ps)    SoC latency min  SoC latency max  Bound by
=======  ===========  ===============  ===============  =====================================
SS       395.2        326.4            479.2            AXI input hold, AXI output hold
TT       305.5        264.9            348.1            AXI input hold, interrupt output hold
FF       258.7        231.5            283.1            AXI input hold, AXI output hold
=======  ===========  ===============  ===============  =====================================

With the SoC registers clocked at the ``clk`` pin itself (zero latency) the
interface fails: the AXI inputs miss hold by 231.5 ps at FF and 326.4 ps at
SS, and the AXI outputs miss setup by 203.3 ps at SS. The SoC clock tree
must reach the router within the window at every corner. The figures move
with every change of the block's clock tree and must be agreed with the SoC
owner. They have not been agreed yet.

8.2 Hand-off views
------------------

``make handoff`` writes the views below into ``build/handoff`` from the routed
database, and ``make handoff-check`` compares them with the routed design and
the RTL. The views of the routed run R19 passed all three checks (runs 21 and
22). The figures of sections 8.1 to 8.4 are those of these views.

=============================  ==================================================
File                           Content
=============================  ==================================================
``oruro_pgo.gds``              Layout with the kit's cell layouts merged in and
                               the rows filled, the file that sign-off reads. The
                               46 SRAMs are empty cells of their macro names,
                               since the kit has no layout of them.
``oruro_pgo.lef``              Abstract of the 529.20 x 266.76 um outline. The
                               signal pins are on M5 along the south edge (447,
                               ``clk`` at the southwest corner), on M4 on the west
                               edge (19) and on M4 on the east edge (17). VDD and
                               VSS are pins on the M9 straps (49 and 48) and the
                               M8 straps (49 and 48). M1 to M7 are obstructed over
                               the whole outline.
``oruro_pgo_<corner>.lib``     Timing model of the ``func`` mode (section 8.4).
``oruro_pgo.v``                Routed netlist with the 16 scan chains, without
                               filler cells.
``oruro_pgo_<corner>.spef``    Parasitics of the routed wires.
``<mode>_<corner>.sdc``        Constraints of ``func`` and ``shift`` in plain SDC.
=============================  ==================================================

8.3 Corners and constraints
---------------------------

Every timing view exists at three corners, listed below. The SRAMs have a
typical view only, which serves all three corners with the 10% derate of the
block's constraints. The kit has one set of extraction rules, so the three SPEF
files are extracted with the same rules, as in sign-off.

=======  ==================  ==============  ===========================
Corner   Cell libraries      Conditions      Use
=======  ==================  ==============  ===========================
SS       ASAP7 NLDM, SS      0.63 V, 100 C   setup
TT       ASAP7 NLDM, TT      0.70 V, 25 C    typical figures
FF       ASAP7 NLDM, FF      0.77 V, 0 C     hold
=======  ==================  ==============  ===========================

The block's own constraints count the port budgets of section 1 from the clock
arrival at a reference register near the mean arrival, chosen by a procedure
of the sign-off installation. The hand-off SDC holds that arrival as a number
instead. An input delay adds the reference register's late arrival to the
budget (its early arrival for ``-min``), and an output delay subtracts the
early arrival (the late one for ``-min``), as the timer does with the
reference register itself. The arrivals are given below and in a comment of
each file. They are the same in both modes.

=======  =====================  =====================
Corner   ``clk`` early, late    ``ring_clk`` early, late
=======  =====================  =====================
SS       367.9 ps, 422.5 ps     170.2 ps, 196.5 ps
TT       284.8 ps, 326.2 ps     141.4 ps, 162.6 ps
FF       242.2 ps, 275.1 ps     126.9 ps, 145.5 ps
=======  =====================  =====================

A number carries no reconvergence credit for the clock path that the port
register shares with the reference register. With the netlist and the SPEF of
its corner, the hand-off SDC therefore gives port slacks up to 35.9 ps (SS),
30.8 ps (TT) and 25.9 ps (FF) below the block's sign-off, and never above it.
The files keep the drivers, loads, derates and exceptions of the block's
constraints, and the clocks are propagated.

8.4 Timing models
-----------------

Each model describes the block as one cell in the ``func`` mode, with
``scan_en`` held at 0. It was written from the routed design and the SPEF of
its corner, one corner a session, and without ``set_driving_cell``, so no
driver delay of the block's constraints enters the arcs. It holds the
clock-to-output arcs, the setup and hold checks of the inputs against ``clk``
and ``ring_clk``, the clock-tree paths from each clock pin, the minimum period
and pulse width of each clock, and the pin capacitances. Every delay arc has a
late table and an early table, the early one in the group with an
``sdf_cond``, so that a timer takes the longest path for setup and the
shortest for hold.

The tables hold nominal delays. The block's 5% early and late derates must be
applied to the model instance, as the ``set_timing_derate`` lines of the
hand-off SDC do. Timed with the hand-off SDC of its corner, each model gives
the port slacks of the flat routed design, timed with the same SDC, within
12 ps. The difference comes from the port nets. The model replaces each port
net by its total capacitance, so the driving cell of an input sees the whole
net at once, where the routed net hides part of it behind the wire resistance.
The largest timed port nets are the ``m_axi_rdata`` inputs at up to 14.2 fF,
where ``BUFx2_ASAP7_75t_R`` takes 49.7 ps into the lumped load and 44.6 ps
into the routed net at SS, 5.1 ps apart. The largest difference is 6.0 ps at
SS, 5.8 ps at TT and 4.9 ps at FF. The tolerance holds 10.3 ps for a port net
of 16 fF, as measured at SS on layout R9, and 1.7 ps for the interpolation
between table points.

The models leave out the items below, which must be timed with the netlist,
the SPEF and the SDC of the same corner.

=============================  ================================================
Item                           Effect in the model
=============================  ================================================
``shift`` mode                 Not modelled. The scan ports carry their ``func``
                               arcs only.
``rst_n``, ``ring_rst_n``      The block bounds them by ``set_max_delay``
                               without clock latency, which a model cannot
                               carry. Their setup arcs count the clock latency
                               and read 346.3 ps and 166.6 ps too optimistic at
                               SS.
Reconvergence credit           Lost at the ports, as in the hand-off SDC.
=============================  ================================================

8.5 Pins
--------

Every signal pin lies on the edge planned in section 1, as the table below
gives it for the routed run R19. The exact shape of each pin is in the
abstract view.

.. include:: pins.rst

8.6 Supplies
------------

VDD and VSS are the block's only supplies, at 0.7 V nominal. Their pins are
the M9 straps of the grid, 1.2 um wide at a pitch of 10.8 um for each net and
running the whole height of the die (49 VDD and 48 VSS straps). Below them, M8 straps of 0.544 um at 5.4 um a net run
the whole width. The SoC grid must join the block on its M9 straps, over their
full length where it can, since the block's analysis takes every M9 strap as
an ideal supply along its whole length. The block routes no signal above M7,
so M8 and M9 over the block carry only the grid.

The 3% static IR drop of the specification belongs to the block's own grid,
from its M9 pins to the cell rails. On R19 the block's own drop is 1.15% on
VDD and 1.57% on VSS (run 21), within that share. R14, whose grid left one
rail end fed from one side only, gave 3.06% and 2.12% (run 15). The drop of
the SoC grid and its bumps down to the block's M9 straps adds to it and is the
SoC's to budget.

8.7 Resets and the ring
-----------------------

Both resets are asynchronous active-low inputs, each synchronised in its own
clock domain (section 6). ``rst_n`` must be asserted only together with the
reset of the adjacent NoC router, because a core reset in the middle of a job
leaves AXI bursts unfinished. It must be held for at least two ``clk`` cycles
with ``clk`` running, and ``ring_rst_n`` for two ``ring_clk`` cycles. Either
reset may be asserted alone, and the order of release is free. After ``rst_n``
rises, node 9 answers requests with an error response until the core is ready,
48 ``clk`` cycles at the least (section 5.3). On the ring, packets must be
separated by at least one idle cycle (section 4.1). A second request to node 9
while one is in service gets an error response, and a third is dropped (section
7).

8.8 Scan
--------

The block has 16 scan chains of muxed scan flops, stitched by placement. In
``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. Every scan flop
(``SDFHx1_ASAP7_75t_R``) shifts out its inverted state, so a chain of odd
length inverts. The chains are listed below for R19.

========  ============  =========  ==================================
Chain     Clock         Flops      Ports
========  ============  =========  ==================================
0 to 4    ``clk``       2,026      ``scan_in[n]``, ``scan_out[n]``
5 to 14   ``clk``       2,025      ``scan_in[n]``, ``scan_out[n]``
15        ``ring_clk``  369        ``scan_in[15]``, ``scan_out[15]``
========  ============  =========  ==================================

The clock gates pass the clock while ``scan_en`` is 1, and ``scan_en`` must be
0 in ``func`` mode. The chains were shifted through in simulation of the
routed netlist (``make scan-shift-routed``). No test patterns are delivered.

8.9 Power
---------

The block draws 299.4 mW at TT in the sustained workload (``workload`` run,
whole sign-off run 21 on R19), 0.43 A on each rail at 0.7 V. The SRAMs take
127.2 mW of it by the specification's estimate per macro, so the figure is an
estimate too. The activity comes from a simulation without cell delays, which
leaves glitch power out.
