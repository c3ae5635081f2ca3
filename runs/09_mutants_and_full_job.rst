..
   ---------------------------------------------------------------------------
   09_mutants_and_full_job.rst : mutant survivors and the full-capacity job
   ---------------------------------------------------------------------------

==================================================
Run 09: mutant survivors and the full-capacity job
==================================================

The mutants check of the bench (``signoff run signoff/oruro_pgo.toml --only
mutants -j 4``) caught 23 of the 30 mutants drawn over all modules against a
bar of 26, and 16 of the 20 drawn in control logic against a bar of 14.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 971 s
           fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
           note: survivor 20 (all): rtl/pgo_clock_gate.v:12: ... scan_en stuck at 1 at pin SE
                 of u_seq.u_fac.u_board.g_count[187].u_gate.u_icg

Survivors
=========

Each survivor was first sought at the ports. The ten bench runs were repeated on the mutants run's own build with
``+signoff_mutant=N``, and a copy of the testbench printed every top-level
output at each change. The traces of the seven survivors were compared with
the trace of the unmutated design. None differed in any run, also while idle,
in the first cycles after each reset and around the CSR reads that follow
one. The RTL gives the reason for each, as listed below.

======  ===================  ==============================================  ==============================================
Mutant  Place                Change                                          Test, or why none can catch it
======  ===================  ==============================================  ==============================================
0       pgo_pivot.v:643      another value for rsqrt of a NaN                none: the sequencer checks every rsqrt
                                                                             operand and stops with PIVOT before it
                                                                             issues one that is not positive, finite
                                                                             and normal
5       pgo_seq_lin.v:663    the linearizer raises a write-back in reset     none: the write lands in the bank or RHS
                             and in every cycle without a running job        word of its last command, which CLEAR
                                                                             rewrites before any read, and a job with
                                                                             K = 0 reads neither memory
6       pgo_seq.v:572        bit 6 of the load word counter toggles          none: START sets the counter before LOAD
                             during reset                                    uses it
10      pgo_seq_board.v:67   the count of column 203 keeps its value         none: every count is cleared as FACTOR
                             through reset                                   starts, before the first query
17      pgo_rhs_mem.v:105    the RHS read station loads in every cycle       none: outside a read it loads the zero that
                                                                             it holds after reset anyway
20      pgo_clock_gate.v:12  the gate of the column 187 count stays open,    none: column 187 starts later, with the same
                             so the count takes the adder's sum in every     result (below)
                             cycle
29      pgo_fma_array.v:793  the upper right quadrant of the KM and M        none: for finite poses it writes zeros over
                             steps reaches the result                        zeros, and no later step of the edge reads
                                                                             those elements
======  ===================  ==============================================  ==============================================

Mutant 20 was expected to need a job of more than 187 poses. With the gate of
column 187 always open, the count takes the sum of the last change in every
cycle. When column 187 waits for it, the count steps down from that value
until the query reads zero, so the column starts up to about 2,000 cycles
late. Columns also wait for every update of the previous column to land, so no
update is lost and the result does not change. The table below gives the
256-pose job of the next section, run on the bench build of the mutants check
with ``+test=capacity`` and with and without ``+signoff_mutant=20``.

=====================  ==============  ==============
Figure                 no mutant       mutant 20
=====================  ==============  ==============
JOB_CYCLES             1,820,176       1,822,191
UPD_COUNT, UPD_CYCLES  1,729, 186,732  1,729, 186,732
Poses in DRAM          model's bits    model's bits
Bench verdict          BENCH PASS      BENCH PASS
=====================  ==============  ==============

The cheapest job of more than 187 poses that was tried has 189 poses, one
prior and every diagonal word on one slot, and ends with PIVOT at column 188.
It took 105,448 cycles (8 s on the mutants build), and with mutant 20 it ended
2,039 cycles later with the same error code and ERR_INFO. The specification
sets no cycle for the start of a column, so only a check of what the RTL
happens to do could catch this mutant. Such a run was therefore not added to
the 40 s bench, and all seven survivors stay listed in signoff/pending.

Mutants and bench time
======================

The figures before and after this work are listed below. Before is commit
5827715 and after is commit ad9e543, which adds the capacity run to the
testbench. The ten bench runs were not changed, so the figures stay as they
were, apart from the timing noise of a shared machine.

=========================================  ==============  ==============
Figure                                     Before          After
=========================================  ==============  ==============
Mutants caught, all modules (bar 26)       23 of 30        23 of 30
Mutants caught, control logic (bar 14)     16 of 20        16 of 20
Bench, all ten runs (budget 40 s)          37.2 s          35.2 s
Coverage, lines and branches (bar 90%)                     99.58%, 98.63%
=========================================  ==============  ==============

Full-capacity job
=================

No bench run fills the block, since the workload has 18 poses. The case
``capacity`` sweeps 16 rows of 16 poses back and forth. A chain joins the
poses, one prior anchors pose 0, and 89 loop closures to the neighbour in the
row before are chosen so that the factor after fill has exactly 764
off-diagonal blocks. With the 256 diagonal blocks the map lists 1,020 blocks,
dealt to 85 slots in every bank, which the model test checks. The run
``+test=capacity`` takes the workload's checks, with the mid-job writes, the
counters against the ports and the poses against the model bit for bit.
``make full-job`` builds the testbench and runs it. It is part of ``make
signoff`` and not of CI.

.. code-block:: text

   UPD_COUNT 1729, UPD_CYCLES 186732, JOB_CYCLES 1820176; first address to irq_done 1820172 cycles
   FIGURE fma_lanes 2
   FIGURE update_interval_cycles 108.0000
   FIGURE cycles 1820176
   BENCH PASS

The figures of the run are listed below.

==================================  ==============================
Figure                              Value
==================================  ==============================
Poses, edges, iterations            256, 345, 1
Stored blocks                       1,020 (85 a bank)
Updates                             1,729
Update interval                     108.0 cycles (x 2 lanes = 216)
Job cycles                          1,820,176 (1.52 ms at 1.2 GHz)
Result                              poses equal to the model's
Simulation time                     123 s, 3 min 27 s with the build
==================================  ==============================

The target was seen to fail once: with one bit of one expected pose word
changed, the run stopped with ``BENCH FAIL: pose write at e79f59afd0`` and
``make full-job`` exited with an error.

Not checked
===========

The full job runs on the RTL only, not on the netlists, and it counts for
neither coverage nor mutants. Its SRAM models are the testbench's own, since
the kit's models OR each write into the old word. The output traces that
cleared the seven survivors came from a copy of the testbench, which is not
part of the project.
