..
   ---------------------------------------------------------------------------
   10_handoff_views.rst : hand-off views of R9 and their checks
   ---------------------------------------------------------------------------

=====================================
Run 10: hand-off views of R9
=====================================

The hand-off views were built from the routed run R9 with ``make handoff``
and checked with ``make handoff-check``, both with ``FLOW_THREADS=4``. The
views are the GDS, the abstract LEF, a timing model and a SPEF at each of SS,
TT and FF, the routed netlist, and plain SDC of both modes at each corner
(doc/interface.rst, section 8.2). Building them took 3 minutes 26 seconds,
most of it in the three extractions (19 s each).

Results
=======

The three checks gave the results below on R9, with wall times of one
``make handoff-check`` on a machine shared with other runs.

=========================  ========  ========  ====================================================
Check                      Result    Time      Figures
=========================  ========  ========  ====================================================
abstract, DEF and GDS      PASS      77 s      outline, 483 pin names, shapes and edges, supply
                                               pins on M8 and M9, obstructions on M1 to M7
SDC read back (6 files)    PASS      in build  42 commands (func) and 32 (shift), no message
models against flat        FAIL      53 s      budgets and SDC pass at every corner. 20 (SS), 18
                                               (TT) and 15 (FF) slacks lie beyond 12 ps, all of
                                               them at m_axi_wstrb[15:1]
netlist equal to the RTL   PASS      63 s      proved equal (exit 0), 46 SRAMs compared at their
                                               pins, scan_en held at 0
=========================  ========  ========  ====================================================

OpenSTA 3.1.0 also read ``func_SS.sdc`` and ``shift_SS.sdc`` with the hand-off
netlist without a message, in a session started by hand.

The model check's lines at SS read as follows.

.. code-block:: text

   PASS SS budgets   478 ports against the limits file
   PASS SS sdc       hand-off SDC at most 26.2 ps (setup) and 26.2 ps (hold) below sign-off
   FAIL SS models    872 port slacks, 20 beyond 12 ps of the flat design (largest difference 232.6 ps)
        m_axi_wstrb[13] setup: model -50.32 ps, flat 182.24 ps, -232.56
        m_axi_wstrb[13] hold: model 159.25 ps, flat 133.76 ps, +25.49

Outside ``m_axi_wstrb`` the largest difference between model and flat design
was 9.3 ps at SS (``m_axi_rdata`` hold), 9.2 ps at TT and 7.2 ps at FF. The
hand-off SDC read up to 26.2 ps (SS), 31.4 ps (TT) and 18.8 ps (FF) below the
sign-off constraints on the flat design, and never above them.

Cause of the miss
=================

``m_axi_wstrb[0]`` is driven by the inverter ``_111126_``, whose output net is
the port net itself and also drives the 15 output buffers of bits 15 to 1. The
delay of those bits therefore depends on the load at bit 0, which no arc of a
Liberty cell can express. The late arcs of the model match a load near the
pin's capacitance limit (92.16 fF) at bit 0. With 92.16 fF on
``m_axi_wstrb[0]`` the flat design gives -37.7 ps of setup slack at
``m_axi_wstrb[13]``, against -50.3 ps in the model and +182.2 ps at the
specified 5 fF. The early arcs read up to 25.5 ps (SS), 16.4 ps (TT) and
7.1 ps (FF) more hold slack than the flat design, which is the hazard for the
SoC. Sign-off's port buffer check passed this port on R9, since an inverter
drives it.

A buffer between ``_111126_`` and the ``m_axi_wstrb[0]`` port, placed by the
flow like the port buffers of run 05, would leave every port net with one
driver and one load. It needs a new layout, so it was not made here.

Bad inputs
==========

Each check was seen to fail once on a copy with one fault, made under
``build/handoff_bad`` and given to the check on make's command line. The SDC
read-back script was run by hand on its two bad inputs.

==================  ===============================================  ===================================
Check               Fault                                            Result
==================  ===============================================  ===================================
abstract            ``irq_done`` moved 10 um east in the LEF         FAIL pin shapes, against the DEF
                                                                     and the GDS
models              SS model, late rise from ``clk`` to              FAIL SS models, ``irq_done`` setup
                    ``irq_done`` 40 ps longer                        -42.06 ps against the flat design
netlist             ``_093402_`` changed from AND2x2 to OR2x2        FAIL, no answer (exit 2) within
                                                                     the whole 1,200 s budget
netlist             ``_111127_`` (``irq_done``) changed from INVx3   FAIL, a difference at ``irq_done``
                    to BUFx3                                         (exit 1), after 10.5 minutes
SDC read back       the block's own ``constraints/func.sdc``         FAIL, 31 faults (source, Tcl
                                                                     variables, a procedure)
SDC read back       ``func_SS.sdc`` naming a port ``irq_fault``      FAIL, 2 timer warnings
==================  ===============================================  ===================================

.. code-block:: text

   make handoff-check-abstract FLOW_DIR=build/flow2 HANDOFF_CHECK_LEF=build/handoff_bad/oruro_pgo.lef \
       HANDOFF_CHECK_DIR=build/handoff_bad/check_abstract
   make handoff-check-models FLOW_DIR=build/flow2 HANDOFF_CHECK_CORNERS=SS \
       HANDOFF_CHECK_MODEL_SS=build/handoff_bad/oruro_pgo_SS.lib HANDOFF_CHECK_DIR=build/handoff_bad/check_models
   make handoff-check-netlist FLOW_DIR=build/flow2 HANDOFF_CHECK_NETLIST=build/handoff_bad/oruro_pgo.v \
       HANDOFF_CHECK_DIR=build/handoff_bad/check_netlist
   make handoff-check-netlist FLOW_DIR=build/flow2 HANDOFF_CHECK_NETLIST=build/handoff_bad/inverter/oruro_pgo.v \
       HANDOFF_CHECK_DIR=build/handoff_bad/check_netlist_inverter

The model check already fails on R9, so the bad model counts as seen only
because ``irq_done`` joined the ``m_axi_wstrb`` ports in its list (21 slacks
beyond 12 ps instead of 20). The equivalence check passes only on exit 0,
so a netlist that it cannot settle fails too, but only after its budget. The
faulty netlists took 10 to 20 minutes and up to 20 GB, against one minute for
the good one.

Not covered
===========

The models describe the ``func`` mode only, and the reset inputs are not
compared, because their bound is a ``set_max_delay`` without clock latency
that a model cannot carry (the model reads them 365 ps and 153 ps too
optimistic at SS). The three SPEF files come from the kit's one set of
extraction rules. The GDS holds the SRAMs as empty cells. The LEF was compared
with the DEF and the GDS, but not read by another router. The GDS of R9 was
given to make with ``-o``, since its script is newer in this checkout than the
file. The views of the closing database are built again by ``make handoff``.

Views of R13
============

R13 buffers ``m_axi_wstrb[0]`` with a port buffer of its own (run 11). Its
views were built with ``make handoff`` (3 minutes 7 seconds) and all three
checks passed (``make handoff-check``, 2 minutes 37 seconds, beside the
whole sign-off run 12).

.. code-block:: text

   PASS outline       529.200 x 266.760 um in LEF, DEF and GDS
   PASS supply pins   VDD and VSS on M8 (97 straps) and M9
   PASS SS models    872 port slacks, 0 beyond 12 ps of the flat design (largest difference 7.1 ps)
   PASS TT models    872 port slacks, 0 beyond 12 ps of the flat design (largest difference 7.3 ps)
   PASS FF models    872 port slacks, 0 beyond 12 ps of the flat design (largest difference 6.7 ps)
   handoff-check: 3 passed, 0 failed
