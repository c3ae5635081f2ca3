# Oruro-PGO

Oruro-PGO is the pose-graph optimizer of an embedded SLAM SoC: the loop-closure back end
that runs Gauss-Newton iterations over up to 256 poses. It linearizes each edge on the
tangent space, accumulates 6x6 blocks into a block-sparse Hessian held in twelve SRAM
banks, factors it by supernodal Cholesky in the host's elimination order, solves and
updates the poses, all in FP32 on an array of fused multiply-add lanes. It is one flat
ASAP7 block with 46 SRAM macros, a 1.2 GHz core clock, an AXI4 manager to DRAM and a
16-bit register ring at 100 MHz.

![Routed layout: M6 (blue) and M7 (pink) over the bank rows](doc/layout_routed.png)

The block is **not signed off**. Release 1.0 was built from commit `3472a79` by
`make signoff` on a clean checkout with an empty build folder (run 15). Its whole
sign-off ended SIGNOFF FAIL: 26 checks passed, the static IR drop of VDD failed at
3.06% against 3%, and the mutant score stayed open at 23 of 30 caught against 26. Of
the project's own checks, the clock report misses the insertion target (439.3 ps at SS
against 380). Each miss stands in `signoff/pending` with its figure, its cause and the
attempts made at it.

## Targets and results

All figures come from the closing run R14, built and checked by run 15 (`make signoff`
from a clean checkout of commit `3472a79`: the flow, `signoff run
signoff/oruro_pgo.toml --record` and the project's own checks on the same database). The
runs are recorded in `runs/`.

| Target | Limit | Measured on R14 | Run |
|---|---|---|---|
| Setup slack, func, SS, 5% OCV | >= 0 ps | +23.0 ps (flow's own extraction +11.5 ps) | sign-off, run 15 |
| Hold slack, func, FF | >= 0 ps | +13.7 ps (flow's own extraction +16.1 ps) | sign-off, run 15 |
| Setup and hold, shift mode | >= 0 ps | +6.12 ns setup at SS, +13.7 ps hold at FF | sign-off, run 15 |
| Core clock skew | <= 60 ps | 54.2 ps SS, 51.5 ps TT, 51.4 ps FF (R13: 75.9 ps SS) | `make clock-report`, run 15 |
| Core insertion from the corner pin | <= 380 ps | **439.3 ps** SS, 344.3 ps TT, 294.7 ps FF (R13: 482.6 ps SS) | `make clock-report`, run 15 |
| SLVT share of cells | <= 32% | 9.3% | `make clock-report`, run 15 |
| Utilization, (cells + macros) / core | 56% at RTL freeze | 55.7% placed, 57.4% routed | `make check-floorplan`, ECO stage |
| Die area and aspect | <= 141,170 um2, 1.95 to 2.05 | 141,169 um2 (529.20 x 266.76 um), 1.98 | sign-off goals, run 15 |
| Static IR drop per rail | <= 3% | **3.06% VDD**, 2.12% VSS (R13: 1.15% and 1.39%); estimates, since the SRAM power is the specification's figure per macro | sign-off, run 15 |
| Bank read latency L_RD, all 12 banks | <= 6 cycles | 5 cycles; every bank segment has positive slack with extracted parasitics | `make store-latency`, `make bus-plan`, run 15 |
| Write-back latency L_WB, all 12 banks | <= 6 cycles | 4 cycles; every segment has positive slack | `make store-latency`, `make bus-plan`, run 15 |
| Bus plan: stations as planned, positive slack per segment | every segment | 91 of 91 segments, worst slack +16.5 ps (R13: 68 of 91) | `make bus-plan`, run 15 |
| Update throughput, lanes x interval | <= 216 cycles | 2 x 108 = 216 (`workload`); 2 x 108.0 in the 256-pose job | bench, `make full-job`, run 15 |
| Standard cells | about 82,000 (estimate) | 86,004 synthesized; 129,426 routed with tree, repair, hold and scan buffers | synthesis, ECO stage |
| Router DRC markers | 0 | 0 | `make check-route`, run 15 |
| Sign-off DRC | no class beyond a stock block's | pass | sign-off, run 15 |
| Mutants caught | 26 of 30 (85%) | **23 of 30** (76.7%); the seven survivors change no output in any run (run 09) | sign-off, run 15 |
| Hand-off views against the flat design | within 12 ps | 4.9 ps worst port slack difference | `make handoff-check`, run 15 |

The die is 529.20 x 266.76 um; the core is 524.88 x 262.44 um (137,750 um2), 2:1 with
the long side east-west, which gives the specification's 56% after placement. `LANES`
is 2: trial synthesis gave 86,034 cells at two lanes and 94,322 to 111,575 at three to
six, and two is nearest the estimate (run 02).

## Closed and open

Closed:

- the specification, interface with its integration notes, bus plan and design review
  (`doc/`);
- the bit-exact reference model and its generated cases, and the full RTL with all 46
  macros;
- the top-level testbench: ten runs within the 40 s budget, all passing, with coverage
  of 99.58% of lines and 98.63% of branches, and a run at full capacity outside it
  (`make full-job`: 256 poses, 1,020 stored blocks, 1,820,176 cycles, bit-exact);
- constraints of both modes; the flow from synthesis through the floorplan, the M8/M9
  grid, scan swap and stitching of 16 chains, placement with the bank stations held
  near their banks, the clock trunk and H-tree, routing and a two-round ECO stage on
  the routed database, with no router DRC marker, and the GDS;
- in sign-off run 15: lock, size, structure, design, bench, coverage, equivalence, RTL
  and gate-level simulation, DRC, LVS, crossings, grid, electrical, parasitics, slack in
  both modes at every corner, corners, placement, power, macros, exceptions, clocks,
  SDC, routing and goals, and the VSS item of the IR drop; `runs/signoff.csv` holds its
  18 figures;
- on R14, in the same run: the routed netlist proved equal to the RTL, the scan shift
  simulation of the routed netlist (16 of 16 chains), the four-state reset test, the
  floorplan and scan check, the routed design check, the bus plan (91 of 91 segments),
  the clock skew target at every corner, the bank latencies of the store testbench,
  the full-capacity job, and the hand-off views with their three checks;
- CI (`.ci/run`) passed all 12 steps on a clean clone of the release commit `3472a79`
  (43 minutes, beside the release run on the same machine) and again on `8283a9c`
  (34.7 minutes), which adds the documents, records, `runs/signoff.csv`,
  `signoff/pending`, the layout pictures and two make targets that write documents.
  Later commits change only documents, records and `signoff/pending`.

Open, each with its figure in `signoff/pending`:

- IR drop of VDD, 3.06% (21.4 mV) against 3% in run 15, where the same grid gave 1.15%
  on R13. The worst point is the west end of row 808, below the block map SRAMs,
  where two clock leaf buffers sit. The M5 strap nearest to it stops at the macro's
  halo, so that rail end is fed from one side only, 12.4 um away. No fix has been
  tried yet;
- mutants: 23 of 30 caught against 26. No survivor changes any output in the bench runs,
  idle cycles and the cycles after each reset included. Six cannot reach an output in a
  job the specification allows, and one only delays a column's start, for which the
  specification gives no time (run 09);
- clock insertion, 439.3 ps at SS against 380: trunk and H-tree meet their budget, but
  the path from a tap to the latest register takes 230.9 ps against 140, through three
  buffer levels above its clock gate and two behind it. The tree settings of runs 04
  and 07, and three attempts at the leaf structure and the clock net layers in run 08
  (the tree builder's gate copies, clones of every gate by location, clock nets held
  to one layer pair) did not meet it. The station regions (runs 13 and 14) took 43.3 ps
  off R13;
- the SoC clock latency on the AXI and interrupt ports: the port budgets count from the
  block's mean clock arrival, and the window of SoC latency in which the interface
  meets (SS 301.5 to 460.2 ps on R14) is in the integration notes of
  `doc/interface.rst` but not yet agreed with the SoC owner. It is not a sign-off item.

Known weaknesses: the kit's SRAM models OR each write into the old word, so the
sign-off bench runs them only on jobs that write a word once; the full-capacity run
uses the project's own SRAM models (`tb/pgo_tb_sram.sv`) and runs on the RTL only.
The centre of the band is congested (10,007 of the route stage's 11,095 congestion
markers lie in a 60 x 100 um area there), so the ECO holds the nets it routes again to
a length. Hold buffers protect logic gates in front of flops on functional paths, from
the skew between gated trees.

## Release 1.0

Version 1.0 is commit `3472a79`, built and checked by `make signoff` from a clean
checkout (run 15). It is not signed off: the VDD IR drop, the mutant score and the
clock insertion target are open, as listed above. `signoff run --release` was not run, since items are
open.

## Hand-off

`make handoff` builds the views from the routed database into `build/handoff/`: the
GDS, the LEF abstract, Liberty timing models of the func mode at SS, TT and FF, the
routed netlist with scan, SPEF at each corner and plain SDC of both modes at each
corner. `make handoff-check` compares the abstract with the DEF and the GDS, the models
with the flat routed design, and proves the netlist equal to the RTL. The integration
notes (`doc/interface.rst`, section 8) give the pins, supplies, IR budget, clock latency
window, resets, scan chains and what the models leave out.

## Using the repository

The tools the project needs are the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
Verilator, Yosys, OpenROAD, KLayout, ImageMagick and Python 3 with pytest, and the ASAP7
platform of the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: model and unit tests, the testbench, coverage and mutants through sign-off, and side by side the flow through the ECO stage with its routed-design check, the floorplan and scan check, equivalence, the scan shift and reset simulations and the early sign-off |
| `make flow gds` | synthesis to routed database and GDS under `build/flow/`, each stage redone only when its inputs' content changes |
| `make signoff` | the flow, the whole sign-off run with `--record` (12 jobs) and the project's own checks of what sign-off does not measure (equivalence, scan shift, reset test, clock report, bus plan, floorplan, routed design, bank latencies, full-capacity job, hand-off views) |
| `make handoff`, `make handoff-check` | the hand-off views and their checks |
| `make cell-growth`, `make pin-table`, `make bus-plan-table` | routed cells by class; the pin table of the integration notes; the routed table of the bus plan document |
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` is an output folder and is never committed. The documents are in `doc/`
(specification, interface with its integration notes, bus plan, design review) and the
run records in `runs/`.
