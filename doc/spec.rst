..
   ===========================================================================
   spec.rst : Oruro-PGO pose-graph optimizer block specification
   ===========================================================================

##############################################
Oruro-PGO pose-graph optimizer, specification
##############################################

=========
1. Design
=========

Oruro-PGO is the loop-closure back end of the SLAM SoC. The host CPU builds a
pose graph of up to 256 poses, numbers the poses in its elimination order and
writes the edge list, the poses and a block map to DRAM. After a START through
the register ring, the block loads the map and the poses, runs a programmed
number of Gauss-Newton iterations and writes the poses back. Each iteration
linearizes every edge on the tangent space, accumulates the 6x6 contributions
into a block-sparse Hessian, factors it by supernodal Cholesky in the host's
order, solves by forward and backward substitution and updates every pose.

The block is one flat level on ASAP7. Its key figures are listed below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
Top module                  ``oruro_pgo``
Poses                       1 to 256, 6 states each
Stored blocks               1,020 blocks of 6x6 FP32 (lower triangle, fill
                            included)
Arithmetic                  FP32 fused multiply-add, one rounding
FMA lanes                   ``LANES`` (N) = 2 as built, legal 2 to 6
Update throughput           one scattered 6x6 update every 216/N cycles
                            (108 cycles at N = 2)
Core clock                  ``clk``, 1.2 GHz (833 ps)
Ring clock                  ``ring_clk``, 100 MHz, asynchronous to ``clk``
Host ports                  AXI4 manager (128-bit data, 40-bit address),
                            16-bit register ring, two interrupts
Memories                    46 SRAM macros, 58,286 um2
Standard cells              86,034 at N = 2 in trial synthesis (planned
                            82,000)
Core                        524.88 x 262.44 um, long side east-west
Modes                       ``func`` and ``shift`` (scan shift at 100 MHz)
Setup corner                SS, 0.63 V, 100 C, 5% OCV (hold also at FF)
==========================  ==================================================

1.1 Units
---------

The block contains the units in the following table. Every SRAM macro, clock
gate and synchroniser is instantiated through a wrapper (``pgo_sram_256x128``,
``pgo_sram_256x64``, ``pgo_sram_256x32``, ``pgo_clock_gate``, ``pgo_sync``).

=================  ==========================  ===============================================
Unit               Module                      Function
=================  ==========================  ===============================================
FMA array          ``pgo_fma_array``,          N FP32 fused multiply-add lanes of 5 cycles,
                   ``pgo_fma_lane`` x N        operand row registers (A rows, three shared B
                                               slots, C accumulators), result register
Pivot unit         ``pgo_pivot``               FP32 reciprocal square root and divide
Block store        ``pgo_store``,              12 banks of three 256x128 macros, bank command
                   ``pgo_bank`` x 12           and read stations
Crossbar           ``pgo_xbar``                OR chains of the 384-bit read buses, centre
                                               register, write stations, 384-bit write-back
Sequencer          ``pgo_seq``                 job phases, linearization program, Cholesky
                                               schedule, column scoreboard, bank reservation
Block map          ``pgo_blkmap``              coordinate lookup and zero-block skip
Pose memory        ``pgo_pose_mem``            rotation and translation of 256 poses
RHS memory         ``pgo_rhs_mem``             right-hand side, overwritten by the solution
AXI4 manager       ``pgo_axi``                 DRAM reads and writes, 16-beat read FIFO
Ring node          ``pgo_ring_node``           16-bit flit node on ``ring_clk``
CSR file           ``pgo_csr``                 registers and interrupts on ``clk``
=================  ==========================  ===============================================

1.2 Memories
------------

The 46 macros are organised as shown below. The area column uses the macro
outlines of 16.72 x 84 um (256x128), 16.72 x 42 um (256x64) and
8.36 x 42 um (256x32).

=============  ===================  ==========  ===========  =================================
Memory         Macros               Word        Area (um2)   Content
=============  ===================  ==========  ===========  =================================
Block store    36 x 256x128         384 bits    50,561.3     Hessian, then its factor
Pose memory    3 x 256x128          384 bits     4,213.4     R and t of every pose
RHS memory     3 x 256x64           192 bits     2,106.7     b, then the solution
Block map      4 x 256x32           32 bits      1,404.5     1,024 map words
Total          46                                58,285.9
=============  ===================  ==========  ===========  =================================

1.3 Size parameter
------------------

The number of FMA lanes N is set by the parameter ``LANES``. The plan put N
at 6 and allowed 2 to 6, to be fixed after the first synthesis of the whole
block at the value that comes nearest the 82,000-cell estimate. Trial
synthesis at SS gave the counts below, so the block is built with N = 2. At
N = 2 every update takes exactly three full rounds, so the interval is
216/N = 108 cycles (section 5.4).

=====  ===========  ===========
N      Cells        Registers
=====  ===========  ===========
2      86,034       30,465
3      94,322       31,893
4      103,785      33,321
5      111,575      34,749
6      106,132      34,837
=====  ===========  ===========

=================
2. Storage scheme
=================

The block store follows the sparse storage of the linear solver described in
*Navion: A Fully Integrated Energy-Efficient Visual-Inertial Odometry
Accelerator for Autonomous Navigation of Nano Drones*, section "Linear Solver
Sparsity". H and its Cholesky factor L share one store, only the lower
triangle is kept, addresses are generated from matrix coordinates, and zero
locations are masked on access and skipped during traversal. Oruro-PGO applies
this at the granularity of 6x6 blocks instead of single elements.

2.1 Blocks and words
--------------------

FP32 element e (0 to 11) of a 384-bit word sits at bits [32e+31:32e]. A block
holds 36 FP32 values in row-major order (element 6r+c) and occupies three
words, word w holding elements 12w to 12w+11, which are rows 2w and 2w+1. The
store holds block (i, j) only for i >= j and only if the block map lists it.
A diagonal block holds the full symmetric 6x6 until it is factored.

2.2 Banks, slots and scratch
----------------------------

Bank b (0 to 11) is three 256x128 macros side by side as one 384-bit word,
macro m holding bits [128m+127:128m]. Slot s (0 to 84) of a bank holds one
block in words 3s, 3s+1 and 3s+2. Words 0 to 254 thus hold 85 blocks a bank,
and the store holds 12 x 85 = 1,020 blocks.

Word 255 of every bank is scratch. The twelve scratch words form four scratch
blocks, and word w of scratch block q (0 to 3) is word 255 of bank 3q+w. The
linearization program keeps its intermediate blocks there (Q6, KM and M
sharing one block, W and the row vectors), so it needs no slot even when all
1,020 slots are in use.

Pose memory word p holds pose p, with R in elements 0 to 8 (R[r][c] in
element 3r+c) and t in elements 9 to 11. RHS memory word p holds b_p in
elements 0 to 5 in state order (dtheta0, dtheta1, dtheta2, dt0, dt1, dt2), and
the solution x_p overwrites it.

2.3 Block map
-------------

The block map holds 1,024 words of 32 bits. Word w is stored in macro
(w mod 4) at address (w div 4), so one 128-bit AXI beat writes the same
address of all four macros. For P poses, words 0 to P-1 are diagonal words
and words P to 1,023 are entry words.

The diagonal word j describes the diagonal block (j, j) and column j, as
follows.

========  ==========  ==========================================================
Bits      Field       Meaning
========  ==========  ==========================================================
[3:0]     bank        bank of block (j, j), 0 to 11
[10:4]    slot        slot of block (j, j), 0 to 84
[20:11]   pointer     index of the first entry word of column j
[30:21]   count       number of off-diagonal blocks in column j
[31]      reserved    0
========  ==========  ==========================================================

An entry word describes one off-diagonal block (i, j), i > j, as follows. The
entries of column j are contiguous from ``pointer`` and sorted by ascending
row. The host guarantees the order and i > j, and the block does not check
them.

========  ==========  ==========================================================
Bits      Field       Meaning
========  ==========  ==========================================================
[3:0]     bank        bank of block (i, j), 0 to 11
[10:4]    slot        slot of block (i, j), 0 to 84
[18:11]   row         pose index i
[31:19]   reserved    0
========  ==========  ==========================================================

Every listed block must have a bank and slot of its own. The map may also list
blocks that stay zero, which are stored and updated like the others.

Because the diagonal words take only P words, the map holds 1,024 - P entry
words. The store holds at most 1,020 - P off-diagonal blocks beside the P
diagonal ones, so the map never limits the store.

A lookup of (j, j) reads word j. A lookup of (i, j) with i > j reads word j and
walks column j from ``pointer`` until it finds row i. The factorization never
searches, because it merges two sorted columns (section 4.4).

2.4 Zero blocks
---------------

A coordinate that the map lacks is a zero block. A read of it returns +0.0 in
every element and a write to it is dropped. If the dropped block has any
element with a bit other than the sign bit set, the job stops with the error
MAP_MISS. The host must therefore list every block that becomes nonzero
through fill.

The map is checked when it is loaded. The following words stop the job with
the error CONFIG:

* a diagonal word with bank above 11 or slot above 84
* a diagonal word with a nonzero count whose pointer is below P or whose
  pointer plus count exceeds 1,024
* an entry word (every word from P to 1,023) with bank above 11, slot above 84
  or row of P or more

The words are checked in order from 0 to 1,023 and the first failing word is
reported (section 6 gives its priority against an AXI error). The map is
checked before any pose is read. Note that unused entry words must hold a
legal bank, slot and row (all zero is legal).

=============
3. Job phases
=============

A job starts with a START write to CTRL and latches NUM_POSES (P), NUM_EDGES
(E), NUM_ITERS (K) and the three DRAM base addresses at that moment. It runs
the phases below in order. The phase code is shown in STATUS.

=====  ===========  ===========================================================
Code   Phase        Work
=====  ===========  ===========================================================
0      IDLE         no job
1      LOAD         read the 4 KB map (with the checks of section 2.4) and P
                    poses into the map and pose memory
2      CLEAR        write zero to words 0 to 255 of all banks and to all 256
                    RHS words
3      LINEARIZE    edges 0 to E-1 in index order (section 4.3)
4      FACTOR       columns 0 to P-1 in order (section 4.4)
5      SOLVE        forward substitution for k = 0 to P-1, then backward
                    substitution for k = P-1 down to 0 (section 4.5)
6      UPDATE       poses 0 to P-1 (section 4.6)
7      STORE        write P poses to DRAM
8      DRAIN        wait until no AXI transfer is outstanding, then report
                    done or error and return to IDLE
=====  ===========  ===========================================================

Phases 2 to 6 form one iteration and repeat K times. STATUS shows the
iteration number. CLEAR writes one word address a cycle in all twelve banks at
once and in the RHS memory, so it takes 256 cycles. With K = 0 the job loads
and stores the poses unchanged. Every job ends through DRAIN, also a
successful one, because the last B response of STORE must arrive before done
is reported. A START with P = 0 or P above 256 goes straight to DRAIN with
CONFIG.

The SRAMs are written only while a job runs, because no CSR or port reaches
them. A macro is written when its chip enable and write enable are both high
at a ``clk`` edge, and the write enable alone keeps its last value between
accesses. No macro is written before the START that is taken or after the
``clk`` edge at which the block returns to IDLE. This holds also when an error
or ABORT ends the job while write-backs are on their way to the SRAMs. A core
reset ends a running job, and a write already on its way can still land at the
first three ``clk`` edges that sample ``rst_n`` low (two synchroniser edges
and the reset edge, section 7). From the fourth edge on, no macro is written
until the next START is taken.

Edges are streamed from DRAM in every iteration and are never stored on the
block. Every edge record is checked when it is reached. Edges are processed
one at a time, so a MAP_MISS of edge e wins over a bad record of a later edge.
An edge with pose index i of P or more, a relative edge with j of P or more, a
relative edge with i = j, or a type above 1 stops the job with CONFIG. The
pose j field of a prior edge, bits [31:8] of word 1 and words 2 and 3 are not
checked.

=============
4. Arithmetic
=============

The RTL and the reference model must produce identical bits. Every value is
FP32. The fma operations that form one element are evaluated in exactly the
order written, while independent blocks can be formed in any order.

4.1 FP32 rules
--------------

The lanes have one primitive, fma(a, b, c), the value a x b + c with a single
rounding to nearest even. The rules that differ from IEEE 754 or that it
leaves open are these:

* Subnormal inputs are replaced by a zero of the same sign before anything
  else.
* The exact a x b + c is rounded to 24 significant bits with an unbounded
  exponent. A rounded magnitude below 2^-126 is flushed to a zero with the
  sign of the exact result (tininess after rounding). A rounded magnitude
  above the largest finite value gives infinity.
* An exact zero result is +0 unless a x b and c are both zeros of negative
  sign. A zero product has the sign sign(a) xor sign(b).
* Any NaN input, inf x 0, or inf + (-inf) gives the quiet NaN 0x7FC00000.

Derived operations are mul(a, b) = fma(a, b, -0.0) and
add(a, c) = fma(a, 1.0, c). Negation flips the sign bit, and fma(-a, b, c)
negates a before the product.

4.2 Block operations
--------------------

The linearization, factorization updates and substitution are written as one
block operation, BOP(C0, s, A', B'). For every element (r, j) of a 6x6 result
it computes::

   acc = C0[r][j]                       (+0.0 when C0 is ZERO)
   for k = 0 .. 5:  acc = fma(s * A'[r][k], B'[k][j], acc)
   result[r][j] = acc

Here A' is A or its transpose, B' is B or its transpose, and s is +1 or -1
(a sign flip of the A element). Terms with a zero operand are evaluated, not
skipped. A row operation holds a vector in row 0 of a block and computes row 0
only. The other rows are left unchanged.

The constant blocks are I6 (identity), HALF3 = diag(0.5, 0.5, 0.5, 1, 1, 1)
and ZERO. BUILD forms a block by exact moves (bit copies, optionally with a
sign flip), and every unlisted element is +0.0. Two BUILD forms recur:
PR(X) = diag(X, X) for a 3x3 matrix X, and ROWT(v) with row 0 equal to
[0, 0, 0, v0, v1, v2].

4.3 Linearization
-----------------

Poses live on SO(3) x R3 and are perturbed on the right, so the state of pose
p is x_p = [dtheta, dt] with R <- R (I + [dtheta]x) and t <- t + dt. The
residual is first order. The rotation residual is the vee of the antisymmetric
part (E - E^T)/2 of the error rotation, and the inverse right Jacobian is
taken as the identity. Every edge adds J^T Omega J to H and subtracts
J^T Omega r from b, so that H x = b gives the step.

A relative edge (type 0) between poses i and j, with measurement (Rm, tm) and
information Omega, runs the following program. Q = Ri^T Rj, E = Rm^T Q and
u = Ri^T (tj - ti).

::

    1  PRi = PR(Ri)   PRj = PR(Rj)   PRm = PR(Rm)
    2  Q6  = BOP(ZERO,      +1, PRi^T, PRj)       diag(Q, Q)
    3  E6  = BOP(ZERO,      +1, PRm^T, Q6)        diag(E, E)
    4  S6  = BOP(E6,        -1, I6,    E6^T)      E6 - E6^T
    5  DV  = BOP(ROWT(tj),  -1, ROWT(ti), I6)     row 0 = tj - ti
    6  UV  = BOP(ZERO,      +1, DV,    PRi)       row 0 = u
    7  UM  = BOP(UV,        -1, ROWT(tm), I6)     row 0 = u - tm
    8  RT  = BOP(ZERO,      +1, UM,    PRm)       row 0 = Rm^T (u - tm)
    9  RV0 = BUILD row 0 = [S6[2][1], S6[0][2], S6[1][0],
                            RT[0][3], RT[0][4], RT[0][5]]
   10  RV  = BOP(ZERO,      +1, RV0,   HALF3)     row 0 = r
   11  K   = BUILD [u]x in rows 3..5, columns 0..2:
                K[3][1] = -u2  K[3][2] =  u1  K[4][0] =  u2
                K[4][2] = -u0  K[5][0] = -u1  K[5][1] =  u0
   12  KM  = BOP(ZERO,      +1, PRm^T, K)         Rm^T [u]x
   13  M   = BOP(ZERO,      +1, PRm^T, PRi^T)     diag(Rm^T Ri^T, Rm^T Ri^T)
   14  JI  = BUILD [r][c] = -Q6[c][r], [3+r][c] = KM[3+r][c],
                   [3+r][3+c] = -M[3+r][3+c]      (r, c < 3)
   15  JJ  = BUILD [r][r] = 1.0, [3+r][3+c] = M[3+r][3+c]
   16  OM  = BUILD Omega
   17  WI  = BOP(ZERO,      +1, JI^T,  OM)        J_i^T Omega
   18  WJ  = BOP(ZERO,      +1, JJ^T,  OM)        J_j^T Omega
   19  H_ii = BOP(H_ii,     +1, WI,    JI)
   20  H_jj = BOP(H_jj,     +1, WJ,    JJ)
   21  if i > j:  H_ij = BOP(H_ij, +1, WI, JJ)
       else:      H_ji = BOP(H_ji, +1, WJ, JI)
   22  b_i = BOP(b_i,       -1, RV,    WI^T)      row
   23  b_j = BOP(b_j,       -1, RV,    WJ^T)      row

A prior edge (type 1) anchors pose i to (Rm, tm) and removes the gauge
freedom. Its pose j field is ignored.

::

    1  PRi = PR(Ri)   PRm = PR(Rm)
    2  E6  = BOP(ZERO,      +1, PRm^T, PRi)       diag(Rm^T Ri)
    3  S6  = BOP(E6,        -1, I6,    E6^T)
    4  DV  = BOP(ROWT(ti),  -1, ROWT(tm), I6)     row 0 = ti - tm
    5  RV0 = BUILD row 0 = [S6[2][1], S6[0][2], S6[1][0],
                            DV[0][3], DV[0][4], DV[0][5]]
    6  RV  = BOP(ZERO,      +1, RV0,   HALF3)     row
    7  OM  = BUILD Omega
    8  H_ii = BOP(H_ii,     +1, OM,    I6)
    9  b_i  = BOP(b_i,      -1, RV,    OM^T)      row

H blocks are read and written through the map. A diagonal block is found by
its diagonal word and H_ij (i > j) by column j's entry list. A missing H_ij is
a zero block (section 2.4). The BUILD steps are exact moves, so the hardware
forms JI^T and JJ^T directly in the A rows of the FMA array with a negate bit
and a quadrant mask, and the bits are the same as in the program above.

4.4 Factorization
-----------------

Columns k = 0 to P-1 are factored in order, right-looking. After factoring, a
diagonal block holds L[i][j] below the diagonal, r_j = 1/L[j][j] on the
diagonal, and +0.0 above it. The diagonal block A = H_kk is factored as
follows.

::

   for j = 0 .. 5:
      d = A[j][j];  for m = 0 .. j-1:  d = fma(-L[j][m], L[j][m], d)
      PIVOT unless d has sign 0 and an exponent field of 1 to 254
      r_j = rsqrt(d)
      for i = j+1 .. 5:
         n = A[i][j];  for m = 0 .. j-1:  n = fma(-L[i][m], L[j][m], n)
         L[i][j] = mul(n, r_j)

Every off-diagonal block X = A_ik of column k is then solved in list order.
For every row r and j = 0 to 5, n = X[r][j], then n = fma(-Y[r][m],
L_kk[j][m], n) for m = 0 to j-1, and Y[r][j] = mul(n, r_j). Y is stored as
L_ik.

Last, with the entry rows e_0 < e_1 < ... of column k in list order, the
scattered updates are issued for q = 0 to count-1 and, within q, for p = q to
count-1::

   T = BOP(T, -1, L_{e_p,k}, L_{e_q,k}^T)

The target T is the diagonal block of column e_q when p = q, and otherwise
the entry e_p of column e_q. Because both lists are sorted, the target is
found by a forward walk of column e_q. Each such update is one scattered 6x6
update for the throughput counters (section 5.4). Consecutive columns with
the same structure below the diagonal form a supernode, and the sequencer
keeps the row list and operand registers across it.

4.5 Substitution
----------------

Forward substitution (L y = b) runs for k = 0 to P-1::

   for j = 0 .. 5:
      n = b_k[j];  for m = 0 .. j-1:  n = fma(-L_kk[j][m], y[m], n)
      y[j] = mul(n, r_j)
   write y to RHS word k
   for each entry (i, k) in list order:  b_i = BOP(b_i, -1, Y, L_ik^T)   row

Backward substitution (L^T x = y) runs for k = P-1 down to 0::

   z = RHS word k
   for each entry (i, k) in list order:  z = BOP(z, -1, X_i, L_ik)       row
   for j = 5 down to 0:
      n = z[j];  for m = j+1 .. 5:  n = fma(-L_kk[m][j], x[m], n)
      x[j] = mul(n, r_j)
   write x to RHS word k

Y and X_i hold y and x_i in row 0.

4.6 Pose update
---------------

Every pose p = 0 to P-1 takes dtheta = x_p[0..2] and dt = x_p[3..5] and is
updated as follows. K is [dtheta]x, and R1 is re-orthonormalized by
Gram-Schmidt on its first two rows.

::

   t[c]  = fma(dt[c], 1.0, t[c])                                  c = 0 .. 2
   R1[r][c] = R[r][c];  for k = 0 .. 2:  R1[r][c] = fma(R[r][k], K[k][c], R1[r][c])
   a = R1 row 0,  b = R1 row 1
   s1 = +0;  for c = 0 .. 2:  s1 = fma(a[c], a[c], s1)            PIVOT check
   g  = +0;  for c = 0 .. 2:  g  = fma(a[c], b[c], g)
   p  = div(g, s1)
   u[c]  = fma(-p, a[c], b[c])
   s2 = +0;  for c = 0 .. 2:  s2 = fma(u[c], u[c], s2)            PIVOT check
   n1 = rsqrt(s1);  n2 = rsqrt(s2)
   e0[c] = mul(a[c], n1);  e1[c] = mul(u[c], n2)
   e2[0] = fma(e0[1], e1[2], -mul(e0[2], e1[1]))
   e2[1] = fma(e0[2], e1[0], -mul(e0[0], e1[2]))
   e2[2] = fma(e0[0], e1[1], -mul(e0[1], e1[0]))
   R = rows e0, e1, e2

The PIVOT check is the one applied to d in section 4.4. s1 is checked before
g is formed, and s2 before the two rsqrt operations.

4.7 Pivot unit
--------------

The pivot unit computes rsqrt(x) and div(a, b) from a seed table and a short
refinement on its own fma lane, using only the fma rule of section 4.1. It
accepts an operation when it is not busy, and a start while busy is ignored.
The result comes with a one-cycle done pulse in the cycle after edge S+23 for
rsqrt and S+18 for div, where S is the accepting edge. The sequencer checks
every rsqrt operand before issue and stops the job with PIVOT unless it is
positive, finite and normal.

Both seed tables have 256 entries of 10 bits. An entry t stands for the seed
fraction (1 + t/1024), placed in the FP32 bits as {sign, exponent, t, 13'b0}.
For an index interval [lo, hi] and the function f, the entry is
(2c - 1) x 1024 rounded half up and clamped to 1023, where
c = 2 f(lo) f(hi) / (f(lo) + f(hi)) is the relative minimax constant of f on
the interval. The two tables are indexed as follows.

===========  =================  ================================  ================================
Table        Index              Interval and f                    Seed exponent field and sign
===========  =================  ================================  ================================
rsqrt        {odd, x[22:16]}    f(u) = u^-1/2 on                  (380 - Ex) >> 1, sign 0
                                [1 + i/128, 1 + (i+1)/128],
                                times 2 when odd
reciprocal   b[22:15]           f(u) = 1/u on                     max(253 - Eb, 1), sign of b
                                [1 + i/256, 1 + (i+1)/256]
===========  =================  ================================  ================================

Here Ex and Eb are biased exponents, and odd is 1 when Ex is even (the
unbiased exponent is odd).

For a positive normal x, rsqrt refines its seed y0 to second order::

   xy = mul(x, y0)
   e  = fma(-xy, y0, 1.0)          1 - x y0^2
   p  = fma(e, 0.375, 0.5)
   ye = mul(y0, e)
   y1 = fma(ye, p, y0)             result

Other rsqrt operands give, in this order of checks: NaN gives 0x7FC00000, a
zero or subnormal gives infinity with the sign of x, a negative value gives
0x7FC00000, and +inf gives +0. The sequencer never issues these (PIVOT).

For div(a, b), the reciprocal seed y0 carries the sign of b::

   e  = fma(-b, y0, 1.0)
   q0 = mul(a, y0)
   y1 = fma(y0, e, y0)
   r0 = fma(-b, q0, a)
   q1 = fma(r0, y1, q0)            result

Special operands are handled first. A NaN operand, inf/inf or zero/zero
gives 0x7FC00000, an infinite a or zero b gives infinity, and a zero a or
infinite b gives zero, each with the sign sign(a) xor sign(b). Subnormals
count as zero. The design divides only by s1, a squared row norm near 1.

An exhaustive run of the model over every mantissa and both exponent parities
gives a worst rsqrt error of 1.34 ulp, which bounds every positive normal
operand. Over 3,000,000 random mantissa pairs the worst div error is 0.63 ulp,
which is the maximum of that sample and not a bound. The worst known case is
div(0x3FFF1157, 0x3301807D) = 0x4C7C1C0C, 0.651 ulp from the exact quotient.
These div errors are for a magnitude of b below 2^126 and no overflow or flush
of q0. Outside that range the result is still exactly the sequence above.

==================================
5. Pipeline, latencies and hazards
==================================

5.1 Stations and fixed latencies
--------------------------------

Every bank is reached through the same chain of stations, so the sequencer
can schedule with two fixed latencies and no bank ever answers late. The read
latency L_RD is 5 cycles from the issue register to a lane operand register,
and the write-back latency L_WB is 4 cycles from the result register to the
SRAM write. The specification's limit is 6 cycles for both, and the spare
cycle is kept for the bus plan. Near banks have the same stations as the far
ones. The stations of both paths are listed below by the clock edge that
loads them.

=====  ========================================  ========================================
Edge   Read path                                 Write path
=====  ========================================  ========================================
E0     issue register (sequencer, centre)        result register (FMA array, centre)
E1     bank command station (beside the bank)    centre write station
E2     SRAM captures address and ce              row write station (north or south row)
E3     bank read station, then the OR chain      bank command station
E4     crossbar centre register, then the        SRAM write
       centre operand select
E5     lane operand register
=====  ========================================  ========================================

A bank read station loads the SRAM output only in the cycle after a valid
read, because the macro output is undefined after a cycle without ce, and it
holds zero in every other cycle. The select of the crossbar is therefore a
plain OR of the station outputs. In each row the OR chain runs from both ends
toward the centre, bank by bank, and the two halves meet between banks 2 and 3
in the north row and between banks 8 and 9 in the south row. Every cut of a
row thus carries one 384-bit read bus. The write path ends in a 384-bit
broadcast with one command for each bank, and only the target bank gets ce.

Pose memory and RHS memory have the same stations and latencies. The AXI read
FIFO, when it is an operand source, is popped at E0 and reaches the operand
register at E5 too. A read with no store access (a zero block) returns an
all-zero operand at E5.

5.2 Bank reservation
--------------------

The sequencer issues at most one read and one write-back a cycle in all. A
write occupies its bank command station at E3, and a read occupies it at E1.
A read issued two cycles after a write's E0 to the same bank would therefore
meet the write in the command station. The reservation table blocks exactly
that issue slot, and the read goes out in a later cycle. A bank never sees a
read and a write in one cycle. Pose memory and RHS memory are reserved in the
same way as banks 12 and 13. A clear-all write (CLEAR) reserves every bank and
the RHS memory.

5.3 Scoreboard
--------------

The scoreboard has one 10-bit counter for each of the 256 columns and is
cleared when FACTOR starts. When column k starts, before its diagonal block is
factored, the counter of every column that receives updates from k is raised
by the number of those updates, and each update lowers it when its last word
lands. Column k starts only when its own counter is zero and no update of the
previous column is in flight, so columns do not overlap. Updates issue in
column order, so every block accumulates its updates in the fixed order of
section 4.4 and the result matches the model bit for bit.

Independently of the counters, a read of a word is held while a write to the
same word (in a bank, the pose memory or the RHS memory) is on its way to the
SRAM. A read can reach the SRAM after the write once its E0 is three cycles
after the write's E0. The sequencer waits one cycle more and grants the read
at the earliest four cycles after the write's E0. This covers a
read-modify-write of one H block by consecutive edges, the last writes of one
column before the next column reads them, and the panel blocks of section 4.4.
Within one column the update targets are distinct.

5.4 FMA array and throughput
----------------------------

Each lane is a five-stage FP32 fused multiply-add. Its inputs are sampled at
edge T and its result register is loaded at edge T+4, so a dependent operation
can start five cycles after the first. The stages are shown below.

=====  ===================================================================
Stage  Logic
=====  ===================================================================
1      decode, special operands, exponent sum and shift amount, partial
       products, three carry-save levels
2      four carry-save levels, 98-bit addend alignment with sticky bit
3      76-bit carry-propagate add, sign and magnitude
4      leading-zero count, normalization shift, exponent
5      rounding, flush after rounding, overflow, special values
=====  ===================================================================

A scattered update T = T - L_a L_b^T computes 36 elements of 6 products each,
216 fma operations. The lanes take output rows from a continuous stream of
updates. Row r of update u is item 6u + r, and in round t lane l computes item
N t + l. A round lasts 36 cycles, with k outer and j inner, one fma a lane a
cycle. The same accumulator is used again every 6 cycles, which covers the
5-cycle lane latency. N lanes thus finish N rows every 36 cycles, which is one
update every 36 x 6 / N = 216/N cycles (36 cycles at N = 6, 43.2 at N = 5).
At N = 6 lane l always computes row l and every round holds exactly one
update. At the built N = 2 every update fills exactly three rounds.

Because columns do not overlap, the last round of a column is only partly
filled when N does not divide the 6c rows of its c updates. The workload job
of the testbench (18 poses, 177 updates) gives the intervals below at each N
(run 21). The specification's limit of 216 lane-cycles an update is met where
N divides 6 and missed at N = 4 and 5.

=====  ==========  ================  ==================
N      216/N       Interval (sim.)   N x interval
=====  ==========  ================  ==================
2      108         108.00            216.0
3      72          72.00             216.0
4      54          54.71             218.8
5      43.2        44.75             223.7
6      36          36.00             216.0
=====  ==========  ================  ==================

An update reads 9 words (target, L_a and L_b) and writes 3. At N = 6 these
use 25% of the read issue slots and 8% of the write-back slots, and at N = 2
they use 8% and 3%. The A rows,
the shared B block (three slots) and the C accumulators are buffered, so
operand loads and write-back overlap the rounds.

The rounds do not wait for the block map. The descriptor walk of the stream
finds the targets of section 4.4 ahead of the rounds. It starts as the
diagonal word of a column is read, and walks while the diagonal and panel
blocks are factored. The factor sequencer keeps the map port in the cycle in
which it decides to read and in the next, and the walk reads in the remaining
cycles. Each reader knows its own answers by their fixed latency of three
cycles. For a new q the walk reads entry q and the diagonal word of column
e_q, for each further p it reads entry p, and it reads the entry words of
column e_q as a stream, one a cycle, ahead of the seek. Besides the words that
its seek passes, a descriptor takes 12 cycles at a new q and 8 otherwise, and
each word passed takes one cycle more. Descriptors wait in a queue of 4 at N
of 3 or less and of 32 above. The stream starts as soon as the panel solves
are done, and its first round starts once its operands are read, 20 cycles
later at N = 2 and 28 at N = 6 in every column (run 21).

The queue is full, or the walk of the column is over, before the first round.
From the walk's start to the start of the rounds a column of c entries takes
539c + 533 cycles at N = 2 and 191c + 377 at N = 6 (run 21), the same in
every column, since the triangular engine and the map have fixed latencies.
The walk needs at most 12 cycles a descriptor, 2 cycles for each of the 2c
map reads of the factor sequencer, and one cycle for each word that its seeks
pass. The first d descriptors seek in at most c - 1 columns, none of more than
P - 2 words, and all the map's columns together hold at most 1,020 - P entry
words. At N = 2 the first 4 descriptors seek in one column, so the walk needs
at most 48 + 4c + 254 cycles, less than 539c + 533 for every c. At N = 6 it
needs at most 12d + 4c plus the smaller of (c - 1)(P - 2) and 1,020 - P, with
d = min(32, c(c + 1)/2): 16 cycles against 568 at c = 1, 298 against 759 at
c = 2, 592 against 950 at c = 3, 898 against 1,141 at c = 4, 1,014 against
1,332 at c = 5, 1,124 against 1,523 at c = 6, 1,236 against 1,714 at c = 7,
and at most 1,395 + 4c against 191c + 377 from c = 8 on. In every column of
the rate and workload jobs at N = 2 and 6 (run 21) the queue was full or the
walk over when the rounds started, the longest fill taking 56 cycles at N = 2
and 284 at N = 6.

From a full queue, a q with m updates seeks in one column of at most 254
entry words, and it can fall behind its m updates only if it passes more
words than they leave. Because m differs from one q to the next and the map
lists at most 1,020 - P blocks beside the diagonal ones, the walk falls behind
by at most 58 cycles in a column at N = 2, 198 at N = 3 and 522 at N = 6. A
full queue holds 432, 288 and 1,152 cycles of rounds. These bounds are
derived, not proved.

Two counters measure the rate. UPD_COUNT counts the updates issued, including
those whose target the map lacks, so a job issues
K x (sum over columns j of c_j (c_j + 1) / 2) updates, where c_j is the count
field of diagonal word j. UPD_CYCLES adds, for each column, the cycles from
the start of its first update round to the end of its last one, bubbles
included. The sustained interval is UPD_CYCLES / UPD_COUNT, and the
specification's limit is N times that interval at most 216.

===================
6. Errors and drain
===================

The conditions below end a job. The code appears in STATUS and ERR_INFO
identifies the failing item.

=====  ============  =================================================  ===============================
Code   Name          Condition                                          ERR_INFO
=====  ============  =================================================  ===============================
1      AXI_SLVERR    RRESP or BRESP of 2                                0
2      AXI_DECERR    RRESP or BRESP of 3                                0
3      PIVOT         rsqrt operand that is not positive, finite and     column k (FACTOR) or pose p
                     normal                                             (UPDATE)
4      MAP_MISS      nonzero write to a zero block                      column j of the missing
                                                                        block (i, j)
5      CONFIG        P of 0 or above 256 at START                       0
5      CONFIG        bad map word (section 2.4)                         index of the first bad word
5      CONFIG        bad edge (section 3)                               edge index e
6      ABORT         ABORT written to CTRL while the job runs           0
=====  ============  =================================================  ===============================

The first error ends the job and later ones are not recorded. If several
sources fail in one cycle, the code is taken in the order AXI, map word,
computation (edge check, PIVOT, MAP_MISS) and ABORT. A bad map word is
checked a few cycles after its R beat, so an AXI error response on either of
the two R beats that follow the beat holding the first bad word may be
reported instead of CONFIG. The order within that window is free. An ABORT
during DRAIN is ignored.

On an error or an abort the job stops issuing work and enters DRAIN. The AXI
manager then issues no new address, holds every raised VALID until its
handshake, sends every owed W beat with WSTRB zero, and accepts every owed R
beat (discarded) and B response. When nothing is outstanding, STATUS shows the
error, IRQ.error is set and the block returns to IDLE. A START before that
point is ignored. No STORE follows, so the poses in DRAM keep their old
values, except for the STORE beats that entered the W output register before
the drain took effect, which are sent with WSTRB set, so a pose can be left
partly written.

=========
7. Resets
=========

``rst_n`` resets the core and ``ring_rst_n`` resets the ring node. Both are
asynchronous active-low inputs. Each passes a two-flop synchroniser in its own
domain and then acts as a synchronous reset, and no flop has an asynchronous
reset. Each reset can be asserted alone, with the results below.

=================  ============================================================
Reset              Effect
=================  ============================================================
``rst_n`` alone    The job, the CSRs, the AXI manager and the scoreboard return
                   to their reset state. While it lasts, every AXI VALID and
                   READY output is low. The ring node keeps forwarding foreign
                   flits and answers requests to its own node with an error
                   response until the core is ready again.
``ring_rst_n``     The ring pipeline is emptied and ``ring_out_valid`` is low.
alone              Nothing is accepted from the ring while it lasts. A running
                   job goes on, and its interrupts still reach the ports. A
                   CSR access whose request had already crossed is carried out,
                   and its response is lost.
both               Everything returns to its reset state.
=================  ============================================================

A core reset in the middle of a job leaves AXI bursts unfinished on the NoC,
so ``rst_n`` must be asserted only together with the reset of the adjacent NoC
router. The ring side of the CSR handshake and the framing of the ring after
reset are specified with the interface.

========================
8. Scan and clock gating
========================

The block has full scan in 16 chains. After the floorplan every plain flop is
replaced by the scan flop of the same drive and threshold under the same name.
The chains are stitched by location after global placement and before timing
repair, so repair buffers the long scan nets and builds the ``scan_en`` tree.
The clock of every flop is traced from the two clock ports through buffers,
inverters and clock gates. Chain 15 holds the ``ring_clk`` flops. The ``clk``
flops are ordered in a serpentine over stripes of 4.32 um from south to north,
taken in tiles of 21.6 um along each stripe. Within a tile the flops behind one
clock gate follow each other, so that few scan hops join two gated trees and
need a hold buffer. The order is cut into 15 runs of equal length, which form
chains 0 to 14. A chain that
would end on the first stage of a synchroniser swaps that flop with the
nearest earlier one. Every scan flop inverts, so a chain of odd length returns
the complement of its input. In ``shift`` mode ``scan_en`` is held at 1 and
both clocks run at 10 ns.

The chains of the placement of R19 (N = 2) are listed below.

=========  ==========  ==========
Chains     Length      Clock
=========  ==========  ==========
0 to 4     2,026       ``clk``
5 to 14    2,025       ``clk``
15         369         ``ring_clk``
=========  ==========  ==========

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``pgo_clock_gate``) cover every FMA
lane, every operand register group, every bank station, the pivot unit and the
AXI data path, 462 gates in all on ``clk``. The scan enable of every gate is
``scan_en``, so all gates are open during shift.

==========================
9. Floorplan and clocking
==========================

9.1 Outline and utilization
---------------------------

Utilization is counted as (standard-cell area + macro area) / core area, with
taps counted as cells. The plan's estimate of 15,800 um2 of cells and the
58,286 um2 of macros gave a first core of about 515 x 258 um at the
specification's 56%. The placed design at N = 2 holds 76,640 um2 of cells,
taps and macros, which needs a core of 136,860 um2 at 56%, or 523.1 x 261.6 um
at 2:1. The rows are taken in steps of eight (2.16 um, 45 M4 pitches), so the
M4 pins of the macros flush with the north and south core edges stay on
track. The core is therefore 9,720 sites by 972 rows, 524.88 x 262.44 um
(137,750 um2, 55.6% after placement). Clock tree and hold buffers add about
1.5 points. A margin of 2.16 um on every side gives a die of
529.20 x 266.76 um. The outline is fixed at RTL freeze.

9.2 Macro placement
-------------------

The macro pins lie on one long side, with the clock, address, ce and we pins
at one end. North-row macros are placed MX or R180 and south-row macros R0 or
MY, so that end faces the centre band. The columns alternate in facing, so
each pair of pin edges shares one 5 um channel and the backs abut. A group of
three banks is then 9 x 16.72 + 4 x 5 = 170.48 um wide.

The placement follows from the data flow, as listed below.

====================  ==========================================================
Group                 Place
====================  ==========================================================
banks 0 to 2          north row, from the west core edge
banks 3 to 5          north row, ending at the east core edge
pose, RHS, block map  north row, centred in the 184 um between the bank groups
                      (115.32 um wide)
banks 6 to 8          south row, from 20 um east of the southwest corner
banks 9 to 11         south row, ending at the east core edge
====================  ==========================================================

The two rows take 168 um of the 262.44 um core height and leave a centre band
of 94.4 um (y from 86.16 to 180.60 um). The band holds the crossbar register
and the FMA array at the die centre, with the pivot unit and the sequencer
beside them and the ring node near the CSR file. The bank stations sit at the
inner edge of each row. The 20 um pocket at the southwest corner holds the
clock root buffer behind a soft placement blockage, and the 164 um gap of the
south row holds the AXI manager below its pins. Macros have a halo of 2.5 um
east and west and 2.0 um north and south.

In the north gap the 256x64 and 256x32 macros stand two high, 0.48 um apart,
and the third 256x64 macro stands on a 256x32 macro instead of leaving a 42 um
pocket, because the power grid cannot reach the short rows of such a pocket.

9.3 Pins
--------

The pins are placed as listed below, in die coordinates. Pins on the south
edge use M5 and pins on the west and east edges use M4.

==============================================  =========  ====================
Pins                                            Edge       Span (um)
==============================================  =========  ====================
``clk``                                         south      x = 12.16, in the
                                                           corner pocket
``scan_in``, ``scan_en``, ``rst_n``             south      x 195.1 to 220.1
``m_axi_*``, ``irq_done``, ``irq_error``        south      x 220.1 to 329.1
``scan_out``                                    south      x 329.1 to 354.1
``ring_in_*``, ``ring_clk``, ``ring_rst_n``     west       y 113.4 to 153.4
``ring_out_*``                                  east       y 113.4 to 153.4
==============================================  =========  ====================

9.4 Bank buses
--------------

Twelve 384-bit read buses (4,608 bits) and the 384-bit write-back bus must
reach the centre within fixed latency. The long buses are planned on M6 over
the macro rows with drops on M5, because the macros block only M1 to M4. M4
is left for pin escape.

A station segment is planned for at most 400 um of repeated M6 wire at SS.
The bank stations sit at the middle of the bank's band edge. The farthest of
them (banks 0, 5 and 11) lie 282.1 um from the core centre (Manhattan
distance), so the longest segment uses 70% of the wire budget. The long
segments are E0 to E1 and E3 to E4 on the read path and E2 to E3 on the write
path. Every other segment stays within the band or beside one bank.

The bank bus plan gives, for every bank bus, its width, stations, layer pair
and repeater count, as a document and as a table that the flow reads. The
routed stations must match it and every station segment must have positive
slack. The placement holds each bank's stations in a region along its band
edge during global placement, since the placer otherwise draws them toward
their loads at the centre.

9.5 Stage budget
----------------

A register-to-register stage at SS has the following budget.

==================================  ========
Item                                ps
==================================  ========
Clock period                        833
Setup uncertainty                   -25
Clock OCV                           -20
Scan flop clock to output           -131
Scan flop setup                     -36
Logic and wire, derated             621
Logic and wire, nominal (/1.05)     591
==================================  ========

The design is planned with about 590 ps of nominal logic a stage. The SRAM
view is typical only, so its delays take twice the cell derate (10%). Its
clock to output (218 ps) and setup (50 ps) become 240 ps and 55 ps. The placed
trial netlist must show a worst setup slack no worse than -42 ps (5% of the
period) at SS with scan flops, clock gates, OCV and uncertainty.

9.6 Clock tree
--------------

``clk`` enters at the southwest corner, while the FMA array sits at the centre
and the banks reach the northeast corner. The tree is built in three parts,
all of SLVT buffers.

* A root buffer (``BUFx24``) stands in the corner pocket, 20 um above the
  core edge. A trunk of ``BUFx16f`` repeaters, at most 125 um apart, runs
  north on the axis of the pocket and then east along the middle of the band
  to the die centre (361 um in three steps).
* An H-tree leads from the centre to a branch buffer in each half, at a
  quarter and three quarters of the width, and from each branch to two tap
  buffers a quarter of the band height above and below the middle of the
  band.
* Below the four taps the tree builder adds buffer trees of ``BUFx4`` to
  ``BUFx16f`` to every flop, clock gate and SRAM clock pin, with a skew
  target of 20 ps and a slew limit of 70 ps at SS. The SRAM clock pins are
  balanced as sinks of the same tree as the flops.

The hand-placed buffers and the nets from the pin to the taps are kept as
placed, and timing repair does not size any cell of the clock network. The
nets from the pin to the taps are routed on M6 and M7 with a wide rule of
0.16 um width and 0.072 um spacing, because the kit's width table for these
layers (0.032, 0.16, 0.288, 0.416 and 0.544 um) has no double width. The builder's nets
that reach no register also take M6 and M7. The nets at the registers may
take any signal layer, and in R10 44% of their length lies on M2 and M3.
The builder placed the same tree whether the flow gave it the clock wire
values of M4 and M5 or those of M6 and M7 (run 08).

The trunk repeater follows from the wide wire (3.9 ohm/um and 0.175 fF/um,
extracted on the trunk of R16) and the ``BUFx16f`` view at SS, whose delay is
21.3 ps plus 0.296 ps/fF of load at 40 ps input slew, with 2.34 fF of input
capacitance. A stage of length L takes
t(L) = 21.3 + 0.296 (0.175 L + 2.34) + 0.0039 L x 2.34 + 0.5 x 0.0039 x 0.175 L\ :sup:`2` ps.
The delay per length is least at L = (2 (21.3 + 0.69) / 6.83e-4)\ :sup:`1/2` = 254 um,
where it is 23.4 ps per 100 um, with a far-end slew under 50 ps. Steps of
125 um, as in the trunk above, cost 27.9 ps per 100 um, and steps of 182 um
(the 364 um trunk in two) 24.0 ps per 100 um, so two steps would save about
14 ps. The trunk was measured at 158.6 ps from the pin to the centre on R16,
of which 49 ps are the pin's driver and the root.

The insertion delay from the corner pin is budgeted by part of the clock
path as follows. The measured columns are the routed runs R14, R16 and R19
at SS, each split along the path of its latest register (``make
clock-report``). R14 holds the bank stations near their banks during global
placement (section 9.4), R16 has the placement and tree settings of R14
with the grid of section 9.7, and R19 is R16's flow on the present RTL, with
the skew trim and the port buffer step of the ECO stage. The routing row is the change of the
latest arrival from the tree stage to the routed layout.

==========================================  ========  ==================  ==================  ==================
Part                                        Budget    R14 at SS           R16 at SS           R19 at SS
==========================================  ========  ==================  ==================  ==================
Port driver and trunk, pin to centre        165       158.5               158.6               156.7
H-tree, centre to tap output                55        49.9                49.7                49.5
Tap output to clock gate                    75        123.9 (3 buffers)   113.1 (3 buffers)   116.9 (3 buffers)
Clock gate                                  25        25.2                20.5                22.8
Behind the gate                             40        81.8 (2 buffers)    96.0 (2 buffers)    88.3 (2 buffers)
Routing over the tree-stage estimate        20        16.3 (within the    14.7 (within the    14.5 (within the
                                                      above)              above)              above)
Total (specification's limit)               380       439.3               437.7               434.1
==========================================  ========  ==================  ==================  ==================

The trunk, the H-tree and the gate meet their parts. Between the tap and the
register the latest path takes 230.9 ps in R14, 229.6 ps in R16 and 228.0 ps
in R19 against 140, each through five buffers, three above its clock gate
and two behind it. The budget leaves room for two buffer levels between the
tap and the gate and none behind it. Routing raises the skew from the tree
stage's estimate: in R14 from 26.6 ps to 54.2 ps at SS, in R16 from 26.6 ps
to 59.0 ps and in R19 from 27.9 ps to 67.5 ps, since routing moves the
latest registers 16.3, 14.7 and 14.5 ps later and the earliest 11.3, 17.7
and 25.1 ps earlier than the estimate. Skew must stay within 60 ps with the
SRAM clock pins included. In R19 the two earliest sinks were flops alone on
their leaf buffers, 8.8 ps before the next; the ECO stage's skew trim gives
such leaf buffers a slower threshold flavor of the same cell, which took R19
to 58.7 ps.

A tree built from the sink locations was tried in run 18 and is not adopted.
It places eight branch buffers and about 90 taps at the weighted centres of
sink groups of bounded weight, box and fanout, moves every clock gate beside
its tap, and sizes every level by timing on the placement estimate
(``flow/cts_sinks.tcl``, built with ``CLOCK_TREE=sinks``). Its best routed
layout reached 380.7 ps of insertion at SS, 57 ps below R16, but 90.7 ps of
skew, since the sizing could not slow the early sinks of the largest gates
and of the SRAMs within the slew limit, and the placement estimate read the
long nets from the centre and from the gates 20 to 50 ps short. The table
below sets its latest register (a pivot result register) against the same
budget, at SS on its routed layout.

==========================================  ========  ====================================
Part                                        Budget    Sink tree at SS (run 18, layout I)
==========================================  ========  ====================================
Port driver and trunk, pin to centre        165       185.2 (centre net to eight branches)
Centre to tap output                        55        92.4
Tap output to clock gate                    75        1.5 (gate beside the tap)
Clock gate                                  25        29.5
Behind the gate                             40        72.1 (1 buffer)
Total (specification's limit)               380       380.7
==========================================  ========  ====================================

A fifth attempt, in run 19, sizes that tree's drivers, clock gates and leaf
buffers again after detailed routing, on the routed extraction at SS, into
a window of 310 to 362 ps (``flow/clock_balance.tcl``, the ``balance``
stage of ``make CLOCK_TREE=sinks``), and routes their nets again. On
layout I it brought the sinks from 290.3 to 380.2 ps to 310.2 to 376.5 ps.
Branches and taps keep their sizes, since their wide input nets came back
with more of their length on M4 when routed again (the net from the centre
reached the far branches 35 to 40 ps later). On the trees that the
committed script builds, routing the resized cells' nets again did not
converge, and with the nets crossing the resized cells routed too the
latest sinks came back at 401.0 ps, so this tree is not adopted either.

``ring_clk`` drives only the ring node, which is placed beside the CSR file
near the middle of the band. One ``BUFx24`` at the centroid of its 369 flops
drives the tree that the builder adds below it.

The clock-domain crossings are the CSR handshake (request, acknowledge and
core-ready, each through a two-flop synchroniser with its data held stable)
and each reset into its own synchroniser. They are bounded by a maximum delay
of one period of ``clk`` (833 ps in ``func``, 10 ns in ``shift``) and
excluded from hold checks.

9.7 Power grid
--------------

Signals are routed on M2 to M7 and the clock on M4 to M7, so M8 and M9 carry
only the grid. The grid is built from the layers in the following table. The
M9 straps are the supply pins of the block.

=====  =========  ===========  ==============================================
Layer  Width      Pitch a net  Role
=====  =========  ===========  ==============================================
M1/M2  0.018 um   row          cell rails
M5     0.12 um    10.8 um      lift the rails to M8 outside the macros
M5     0.12 um    4.0 um       over each macro, crossing its M4 supply bars
M8     0.544 um   5.4 um       horizontal straps
M9     1.2 um     10.8 um      vertical straps and supply pins
=====  =========  ===========  ==============================================

The supply current follows from the sustained workload's power, 299.1 mW at
0.7 V (whole sign-off run 05), which is 0.43 A a rail. The macros take 127.2 mW
of it, estimated as 39 x 3.0 + 3 x 1.8 + 4 x 1.2 mW from the specification's
figure a macro, and the cells the remaining 172 mW (0.25 A) in about
79,000 um2 of rows outside the 58,300 um2 of macros. The budget is 3% of
0.7 V, 21 mV a rail. The block is one flat level, so the whole 3% belongs to
its own grid.

Most of the drop lies between the M8 straps and the cell rails. With the kit's
via resistances (11.8 ohm a V5 cut, 8.2 ohm a V6 or V7 cut), a stack from M5
to M8 with four cut rows has about 7 ohm. The cell current of one net spread
over its 2,350 or so crossings of M5 and M8 straps outside the macros gives
about 0.1 mA and 0.7 mV a stack. A macro draws up to 4.3 mA through the stacks
of its own M5 straps, about 60 stacks over an 84 um macro, so the macros set
the worst point. Halving the cuts or the crossings doubles the stack drop,
and the stacks must therefore keep every cut row.

Two limits set the M8 strap. A stack as tall as the M8 strap leaves an M6 pad
of that height, and M6 runs east-west, so the pad must stay within the M6
width rule of 0.64 um. Straps of 1.2 um therefore broke the rule with stacks
of full height (R8) and lost 80% of their cuts with stacks of two rows (R9,
4.14% drop). Straps of 0.544 um at half the pitch keep the M8 metal of 1.2 um
straps at 10.8 um, double the crossings and keep every cut row, and the grid
stage fails on any M6 pad over 0.64 um. The cut counts of one net from M5 to
M8 are given below.

======  ==========================  ==============  ============
Run     M8 straps                   Cuts a level    Drop VDD/VSS
======  ==========================  ==============  ============
R8      1.2 um at 10.8 um, full     19,854          2.61/2.13%
R9      1.2 um at 10.8 um, 2 rows   3,626           4.14/4.10%
R10     0.544 um at 5.4 um, full    17,885          1.15/1.49%
R13     0.544 um at 5.4 um, full    17,885          1.15/1.39%
R14     0.544 um at 5.4 um, full    17,885          **3.06**/2.12%
R16     0.544 um at 5.4 um, full    17,885          1.15/1.78%
R18     0.544 um at 5.4 um, full    17,885          1.15/1.75%
R19     0.544 um at 5.4 um, full    17,885          1.15/1.57%
======  ==========================  ==============  ============

The drops are the sign-off's static analysis with the supplies ideal at the
M9 pin shapes (run 05 for R8, the IR check alone for R9 and R10, the whole
sign-off run 12 for R13, run 15 for R14, run 17 for R16, run 20 for R18 and run 21 for R19). The worst points
lie at the block map SRAMs on the north edge of the centre, (309.7, 243.4 um) for VDD and
(318.1, 243.8 um) for VSS in R13. In R14 the VDD drop breaks the limit at the
west end of row 808 (316.9, 220.6 um), where the row starts beside a macro
and two clock leaf buffers sit at the end of the rail. In R16, whose grid
feeds that rail end (below), the worst VDD point is again the block map SRAM
at (309.7, 243.4 um), and the worst VSS point the west end of the VSS rail
one rail below, (316.9, 220.3 um). The SRAM power is the specification's
estimate, so the figures are estimates too.

Rails are fed from the M5 straps, and a rail piece that starts beside a macro
is fed from one side only. In R14 the core straps stopped at the macro grid's
halo, which is the placement halo of 2.0 um, so the VDD strap at x 318.06 um
ended at y 220.07 um, 0.5 um below the rail of row 808, and that rail's west
end lay 12.4 um from its nearest feed. The grid stage now checks every rail
end against its nearest M2-M3 via stack and allows at most one strap pitch
(10.8 um). Where a rail end lies further, the stage finds the macros beside
the rail between its end and its feed, and builds the grid again with a halo
of 1.0 um in y round those macros only, so that the strap reaches the row;
it fails if a rail end is still too far. On the R14 floorplan the check fails
on this one rail end, and the second build changes only the grid of the block
map SRAM g_macro[3]: the strap at x 318.06 um runs on to y 220.61 um and one
via stack feeds the rail, after which VDD rail ends lie at most 5.13 um from
a feed. A narrower halo round every macro (run 16) also met the check but
moved every macro strap, and detailed routing then did not converge.
R16 and R18 are built with this grid, and their whole sign-offs passed the
IR drop at 1.15% on VDD and 1.78% on VSS (R16, run 17) and 1.15% and 1.75%
(R18, run 20).

================
10. Verification
================

A Python reference model repeats the arithmetic of section 4 bit for bit,
including the fma order, the tininess rule and the seed tables, and writes the
test cases (DRAM images and expected poses) for the testbench. The top-level
testbench is self-checking and uses the ports only. A DRAM model answers the
AXI manager with random back-pressure, checks the rules of the interface
specification and can inject SLVERR or DECERR on a chosen beat or stall a
burst. A ring master programs the registers through node 9, and a foreign node
sends packets to other nodes, which must leave unchanged. The runs are listed
below.

====================  ======================================================
Run                   Content
====================  ======================================================
``workload``          18 poses and 34 edges with fill (177 updates),
                      bit-exact poses, counters, FIGURE lines for lanes and
                      update interval
``mapfill``           a map that fills words P to 1,023, loaded and checked,
                      and a 32-pose job whose pivots reach every entry of
                      the rsqrt seed table
``errors_axi``        SLVERR and DECERR on reads and writes in mid-burst,
                      each followed by a clean job
``errors_config``     P of 0 and 257, bad map words, bad edges
``errors_math``       PIVOT in FACTOR and in UPDATE, PIVOT after an FP
                      overflow in H and in b, MAP_MISS in LINEARIZE and in
                      FACTOR
``abort``             ABORT while the R, W, AR or AW channel is stalled,
                      then a restart
``core_reset``        core reset alone while the map loads, in LINEARIZE, in
                      FACTOR, after an error and while idle, with reset
                      values, silent AXI and an access in the first ring
                      cycle after each
``short_core_reset``  core resets of 6 cycles at 32 phases of a CSR write
``ring_reset``        ring reset alone in mid-packet, with foreign packets
                      inside the node, released under a foreign packet
                      and in mid-job, access in the first accepted ring
                      cycle
``ring``              register map, field widths, malformed and colliding
                      requests under foreign traffic, and reads on a full
                      ring until a response is held
====================  ======================================================

One more run fills the block and stays outside the ten, since it takes about
two minutes of simulation. ``capacity`` (``make full-job``) solves 256 poses
and 345 edges whose factor needs exactly 1,020 blocks, 85 in every bank, and
checks the poses bit for bit against the model. It runs with SRAM models that
write only the bits of a word that the write enables, as the macros do.

Unit testbenches count L_RD and L_WB for every bank, pose memory and RHS
memory, run the fma lane and the pivot unit against vectors of the model, and
exercise the AXI manager and the ring node on their own.

===========
11. Results
===========

The targets and the measured results are listed below, each from the run
named beside it. R19 is the closing routed run of the flow, with its ECO
stage, and run 21 built it and ran its whole sign-off and the project's own
checks. Slack and latency figures that include SRAM arcs rest on the
typical-only SRAM view with its 10% derate and are estimates. Figures in bold
miss their target.

=======================================  ==========================  ==========================================
Target                                   Limit                       Measured
=======================================  ==========================  ==========================================
Setup slack, func, SS                    >= 0 ps                     +24.3 ps (run 21), estimate
Hold slack, func, FF                     >= 0 ps                     +12.9 ps (run 21), estimate
Setup and hold, shift                    >= 0 ps                     sign-off slack check passed (run 21), estimate
Core clock skew, SS                      <= 60 ps                    58.7 ps (R19, run 21)
Core insertion delay from corner pin     <= 380 ps                   **434.1 ps** at SS (R19, run 21)
SLVT share of cells                      <= 32%                      10.0% (R19, run 21)
Utilization at RTL freeze                56%                         55.8% placed (R19, run 21)
Static IR drop a rail                    <= 3%                       1.15% VDD, 1.57% VSS (run 21), estimates
Bank read latency L_RD, all 12 banks     5 cycles (limit 6)          5 cycles, store unit testbench
Write-back latency L_WB, all 12 banks    4 cycles (limit 6)          4 cycles, store unit testbench
Update interval x N                      <= 216 cycles               108 x 2 = 216, ``workload`` and ``capacity``;
                                                                     216.00 in the 17 rate jobs (run 21)
Standard cells                           about 82,000 (estimate)     86,827 synthesized, 125,884 routed (R19)
Routed stations match the bus plan       every bank bus              91 of 91 segments (R19, run 21)
Station segment slack                    > 0 ps                      worst +71.8 ps (R19, run 21), estimate
Testbench runs                           all 10 pass                 10 of 10 (run 21), ``capacity`` passes
No unknown control output after reset    four-state simulation       9 of 9 outputs known (synthesized netlist, run 21)
Scan shift through every chain           16 chains                   16 of 16 (R19 routed netlist, run 21)
Routed netlist equal to the RTL          equivalence proved          proved (R19, run 21)
=======================================  ==========================  ==========================================
