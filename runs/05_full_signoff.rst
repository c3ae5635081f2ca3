..
   ---------------------------------------------------------------------------
   05_full_signoff.rst : whole sign-off of R8 and the routed run R9
   ---------------------------------------------------------------------------

==============================================
Run 05: whole sign-off of R8, and routed R9
==============================================

The whole sign-off ran on the routed run R8 (flow inputs of commit 340d311,
testbench of commit ee4a062) with ``signoff run signoff/oruro_pgo.toml -j 4``
in both modes, func and shift. It took 3 hours 40 minutes, most of it in the
DRC deck, which ran on 287 of the die's 1,431 windows.

.. code-block:: text

   PASS  bench        14 of 14 items passed
   PASS  coverage     17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    5 of 5 items passed
   PASS  gatesim      20 of 20 items passed
   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: m_axi_bvalid, m_axi_wlast
   PASS  slack        36 of 36 items passed
   OPEN  mutants      1 of 2 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M6.W.2: 604 of 'Max. vertical width of M6 : 640nm' at (264.06, 80.46) ...
   PASS  grid         7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for oruro_pgo: run once with --record, and commit it
   SIGNOFF FAIL oruro_pgo (not signed off): 25 passed; failed: drc, electrical, record; open: mutants

The worst slacks of the sign-off's own extraction are listed below, in ps.

=======  ==============  =============
Corner   func setup      func hold
=======  ==============  =============
SS       +33.7           +31.8
TT       +178.9          +20.8
FF       +223.1          +4.3
=======  ==============  =============

Shift mode met setup by 6.22 ns at SS and hold by 4.3 ps at FF. The static
IR drop was 2.61% on VDD and 2.13% on VSS, and the power 299.1 mW. Both are
estimates, since the SRAMs' power is the specification's figure per macro.
The run was made without ``--record``, so runs/signoff.csv has no row yet and
the record item could not compare the figures.

Two faults
==========

The M6.W.2 markers lie on a 5.4 um lattice over the core. The grid connects
its 0.12 um M5 straps to the 1.2 um M8 straps with via stacks as tall as the
M8 strap, so every stack drew an M6 pad 1.194 um tall against the layer's
0.64 um limit (10,587 pads on the two nets). The stacks now take two rows of
cuts, and the tallest M6 pad of the grid is 0.168 um.

The electrical check wants every port to meet a buffer, an inverter or a flop.
``m_axi_bvalid`` drove an AND3 gate and ``m_axi_wlast`` came from a NOR2 gate
(``m_axi_wlast`` is the AND of the last-beat and valid registers). Placement
now gives each such port a buffer that repair keeps. Four ports got one
(``m_axi_bvalid``, ``m_axi_rvalid``, ``m_axi_wlast``, ``m_axi_wready``), since
repair had covered the other two in R8 by chance.

Routed run R9
=============

The flow was run again from synthesis with both fixes (commit 000d70a). The
project's own checks on R9:

=================================  ==============  ==============
Figure                             R8              R9
=================================  ==============  ==============
Setup, SS, flow extraction         +26.0 ps        +25.4 ps
Hold, FF, flow extraction          +8.6 ps         +11.9 ps
Router DRC markers                 0               0
Routed cells                       141,047         136,867
Insertion from the pin, SS         458.3 ps        443.3 ps
Skew, SS                           63.7 ps         62.3 ps
Bus plan segments that pass        68 of 91        68 of 91
Scan shift, routed netlist         16 of 16        16 of 16
Equivalence of the routed netlist  proved          proved
=================================  ==============  ==============

Sign-off checks were then run on R9 alone, each with its own output folder,
with a copy of the configuration that names R9's files.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 4.1367 % (at most 3), 29 mV at u_blkmap.g_macro[1].u_sram.u_ram (309.72, 243.432)
           fail drop/VSS: 4.1026 % (at most 3), 28.7 mV at u_blkmap.g_macro[3].u_sram.u_ram (318.08, 243.816)
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   figures: period_ns=0.833 setup_slack_ns=0.033858 hold_slack_ns=0.006549

The early sign-off of R9's placed DEF passed (lock, placement, exceptions,
constrained and sdc). On R9 sign-off's setup slack is +33.9 ps and its hold
slack +6.5 ps, and every port meets a buffer, an inverter or a flop.

The DRC fault is gone, but the two-row stacks raised the static IR drop from
2.61% to 4.14% on VDD and from 2.13% to 4.10% on VSS, over the 3% limit. The
worst points lie at the block map SRAMs at the north edge of the centre. The
next grid keeps stacks of full height and makes the M8 straps narrower than
the M6 limit (0.6 um) at half the pitch, so that the cut count and the M8
metal stay as in R8. It was not run in this session.

The whole sign-off has not yet run on R9. signoff/pending lists the IR drop
of R9, the mutant score, and the record of figures, which run 05 did not write.
