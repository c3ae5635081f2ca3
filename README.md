# Oruro-PGO

Oruro-PGO is the pose-graph optimizer of an embedded SLAM SoC: the loop-closure back end
that runs Gauss-Newton iterations over up to 256 poses. It linearizes each edge on the
tangent space, accumulates 6x6 blocks into a block-sparse Hessian held in twelve SRAM
banks, factors it by supernodal Cholesky in the host's elimination order, solves and
updates the poses, all in FP32 on an array of fused multiply-add lanes. It is one flat
ASAP7 block with 46 SRAM macros, a 1.2 GHz core clock, an AXI4 manager to DRAM and a
16-bit register ring at 100 MHz.

![Routed layout: M6 (blue) and M7 (pink) over the bank rows](doc/layout_routed.png)

The block is **not signed off**. Version 1.2 was built from commit `84e2a4a` by
`make signoff` on a clean checkout with an empty build folder (run 18, layout R16, as in
run 17). Its whole sign-off ended SIGNOFF OPEN: 26 checks passed, the static IR drop
among them (1.15% VDD, 1.78% VSS), the lock check had nothing to compare in the clone
(`signoff lock` passed in the project folder), and the mutant score stayed open at 23 of
30 caught against 26. Of the project's own checks, the clock report misses the insertion
target (437.7 ps at SS against 380). Both misses stand in `signoff/pending` with their
figures, causes and the attempts made at them.

## Targets and results

All figures come from the closing run R16, built and checked by run 18 (`make signoff`
from a clean checkout of commit `84e2a4a`: the flow, `signoff run
signoff/oruro_pgo.toml --record` and the project's own checks on the same database),
which gave every figure of run 17 (commit `dac4e90`) again. The runs are recorded in
`runs/`.

| Target | Limit | Measured on R16 | Run |
|---|---|---|---|
| Setup slack, func, SS, 5% OCV | >= 0 ps | +20.5 ps (flow's own extraction +11.0 ps) | sign-off, run 18 |
| Hold slack, func, FF | >= 0 ps | +7.9 ps (flow's own extraction +11.6 ps) | sign-off, run 18 |
| Setup and hold, shift mode | >= 0 ps | +6.11 ns setup at SS, +7.9 ps hold at FF | sign-off, run 18 |
| Core clock skew | <= 60 ps | 59.0 ps SS, 54.7 ps TT, 52.8 ps FF (R14: 54.2 ps SS) | `make clock-report`, run 18 |
| Core insertion from the corner pin | <= 380 ps | **437.7 ps** SS, 340.6 ps TT, 289.3 ps FF (R14: 439.3 ps SS; a tree built from the sink locations reached 380.7 ps SS with 90.7 ps of skew, and 376.5 ps with 66.3 ps once balanced after routing in run 19; not adopted) | `make clock-report`, run 18 |
| SLVT share of cells | <= 32% | 9.1% | `make clock-report`, run 18 |
| Utilization, (cells + macros) / core | 56% at RTL freeze | 55.7% placed, 57.4% routed | `make check-floorplan`, ECO stage, run 18 |
| Die area and aspect | <= 141,170 um2, 1.95 to 2.05 | 141,169 um2 (529.20 x 266.76 um), 1.98 | sign-off goals, run 18 |
| Static IR drop per rail | <= 3% | 1.15% VDD, 1.78% VSS (R14: 3.06% and 2.12%); estimates, since the SRAM power is the specification's figure per macro | sign-off, run 18 |
| Bank read latency L_RD, all 12 banks | <= 6 cycles | 5 cycles; every bank segment has positive slack with extracted parasitics | `make store-latency`, `make bus-plan`, run 18 |
| Write-back latency L_WB, all 12 banks | <= 6 cycles | 4 cycles; every segment has positive slack | `make store-latency`, `make bus-plan`, run 18 |
| Bus plan: stations as planned, positive slack per segment | every segment | 91 of 91 segments, worst slack +11.0 ps | `make bus-plan`, run 18 |
| Update throughput, lanes x interval | <= 216 cycles | 2 x 108 = 216 (`workload`); 2 x 108.0 in the 256-pose job | bench, `make full-job`, run 18 |
| Standard cells | about 82,000 (estimate) | 86,004 synthesized; 128,718 routed with tree, repair, hold and scan buffers | synthesis, ECO stage, run 18 |
| Router DRC markers | 0 | 0 | `make check-route`, run 18 |
| Sign-off DRC | no class beyond a stock block's | pass | sign-off, run 18 |
| Mutants caught | 26 of 30 (85%) | **23 of 30** (76.7%); the seven survivors change no output in any run (run 09); survivor 5 is caught by `make sram-writes`, outside sign-off | sign-off, run 18 |
| Hand-off views against the flat design | within 12 ps | 4.9 ps worst port slack difference | `make handoff-check`, run 18 |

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
  of 99.58% of lines and 98.63% of branches (run 09; the sign-off's coverage check
  passed 17 of 17 items in run 18), a check of every SRAM write against the job window
  in the same ten runs (`make sram-writes`), and a run at full capacity outside it
  (`make full-job`: 256 poses, 1,020 stored blocks, 1,820,176 cycles, bit-exact);
- constraints of both modes; the flow from synthesis through the floorplan, the M8/M9
  grid with every rail end fed within one strap pitch, scan swap and stitching of 16
  chains, placement with the bank stations held near their banks, the clock trunk and
  H-tree, routing and a two-round ECO stage on the routed database, with no router DRC
  marker, and the GDS;
- in sign-off run 18: size, structure, design, bench, coverage, equivalence, RTL
  and gate-level simulation, DRC, LVS, crossings, grid, electrical, parasitics, slack in
  both modes at every corner, corners, placement, power, macros, exceptions, clocks,
  SDC, static IR drop of both rails, routing and goals; `runs/signoff.csv` holds its 18
  figures;
- on R16, in the same run: the routed netlist proved equal to the RTL, the scan shift
  simulation of the routed netlist (16 of 16 chains), the four-state reset test, the
  floorplan and scan check, the routed design check, the bus plan (91 of 91 segments),
  the clock skew target at every corner, the bank latencies of the store testbench,
  the full-capacity job, and the hand-off views with their three checks;
- CI (`.ci/run` with an empty HOME) passed all 13 steps on a clean clone of commit
  `84e2a4a`, the commit of run 18, in 25.9 minutes, beside run 18 on the same machine,
  and again on a clean clone of commit `e8918d8` (run 19) in 20.4 minutes. That commit
  adds the clock balance stage of the `CLOCK_TREE=sinks` flow, which the default flow
  does not run; its CI build of the default flow gave a routed DEF byte for byte equal
  to run 18's, with the same worst setup and hold slack of the routed design check
  (+11.0 ps at SS, +11.6 ps at FF). Later commits change only the run 19 record and
  this README.

Open, each with its figure in `signoff/pending`:

- mutants: 23 of 30 caught against 26. No survivor changes any output in the bench runs,
  idle cycles and the cycles after each reset included (run 09). Survivor 5, linearizer
  write-backs while no job runs, is caught by `make sram-writes`, which the sign-off
  bench cannot hold. Five cannot reach an output in a job the specification allows, and
  one only delays a column's start, for which the specification gives no time. The row
  starts with `tool:`: with `patience = 10` the sign-off still cuts each survivor's
  proof at 20 s of CPU and its log stays empty, so none is proved or set aside (runs 18
  and 19);
- clock insertion, 437.7 ps at SS against 380 (runs 17 and 18): trunk and H-tree meet
  their budget, but the path from a tap to the latest register takes 229.6 ps against
  140, through three buffer levels above its clock gate and two behind it. The tree
  settings of runs 04 and 07, three attempts at the leaf structure and the clock net
  layers in run 08 and the station regions of runs 13 and 14 did not meet it. In run 18
  a tree built from the sink locations (`make CLOCK_TREE=sinks`, reviewed as cases C1
  to C7 of the design review) reached 380.7 ps routed with 90.7 ps of skew, since its
  sizing could not slow the earliest sinks within the slew limit and the estimate read
  its long clock nets short, so it was not adopted. In run 19 a balance stage after
  routing (`flow/clock_balance.tcl`) sized that tree's lower levels again on the routed
  extraction: on layout I it gave 310.2 to 376.5 ps (66.3 ps of skew), but on the trees
  of the committed script the resized cells' nets did not route again cleanly, or came
  back with the latest sinks at 401.0 ps, so the tree of R16 stays;
- the SoC clock latency on the AXI and interrupt ports: the port budgets count from the
  block's mean clock arrival, and the window of SoC latency in which the interface
  meets (SS 305.0 to 459.2 ps on R16) is in the integration notes of
  `doc/interface.rst` but not yet agreed with the SoC owner. It is not a sign-off item.

Closed since release 1.0: the static IR drop of VDD (3.06% in run 15). One rail end of
R14 was fed from one side only, 12.4 um from its nearest via stack, because an M5 strap
stopped at a block map SRAM's halo. The grid stage now checks every rail end against
its nearest feed and builds the grid again with a narrower halo round the macros that
cut a strap short (runs 16 and 17, section 9.7 of the specification).

Known weaknesses: the kit's SRAM models OR each write into the old word. The sign-off
command's help on macro models says that it corrects this in the kit's fakeram model
when it supplies the model itself, which covers the 256x128 and 256x64 macros. The
256x32 macros' model is named in the configuration, because the kit also ships an
empty view of them, and the named file ORs each write; the help does not say whether a
named model is corrected, and this was not tested. The full-capacity run uses the
project's own SRAM models (`tb/pgo_tb_sram.sv`) and runs on the RTL only. The SRAM
write check runs on the RTL only, outside the sign-off's score, and measures the
window after a job rather than proving it.
The centre of the band is congested (10,007 of the route stage's 11,095 congestion
markers lie in a 60 x 100 um area there, counted on R14), so the ECO holds the nets it
routes again to a length, and the route stage routes the nets of any marker left after
detailed routing again; that step had no marker to mend in runs 17 and 18 and has not yet run
on one. The clock skew at SS, 59.0 ps, leaves 1.0 ps against 60. Hold buffers protect
logic gates in front of flops on functional paths, from the skew between gated trees.

## Releases

Version 1.2 is commit `84e2a4a`, built and checked by `make signoff` from a clean
checkout (run 18). It is not signed off: the mutant score and the clock insertion target
are open, as listed above. `signoff run --release` was not run, since an item is open.

Version 1.1 was commit `dac4e90`, built and checked by run 17, with the same layout and
figures.

Version 1.0 was commit `3472a79`, built and checked by run 15, with the VDD IR drop open
as well.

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
| `make ci` | the test command of continuous integration: model and unit tests, the testbench, the SRAM write check (`make sram-writes`), the update rate jobs at 2 and 6 lanes (`make update-rate`), coverage and mutants through sign-off, and side by side the flow through the ECO stage with its routed-design check, the floorplan and scan check, equivalence, the scan shift and reset simulations and the early sign-off |
| `make flow gds` | synthesis to routed database and GDS under `build/flow/`, each stage redone only when its inputs' content changes |
| `make signoff` | the flow, the whole sign-off run with `--record` (12 jobs) and the project's own checks of what sign-off does not measure (equivalence, scan shift, reset test, clock report, bus plan, floorplan, routed design, bank latencies, full-capacity job, hand-off views) |
| `make handoff`, `make handoff-check` | the hand-off views and their checks |
| `make cell-growth`, `make pin-table`, `make bus-plan-table` | routed cells by class; the pin table of the integration notes; the routed table of the bus plan document |
| `make eco CLOCK_TREE=sinks FLOW_DIR=build/sinks` | the clock tree built from the sink locations (runs 18 and 19) with its balance stage after routing, which was not adopted, in a build folder of its own |
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` is an output folder and is never committed. The documents are in `doc/`
(specification, interface with its integration notes, bus plan, design review) and the
run records in `runs/`.
