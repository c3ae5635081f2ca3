# Oruro-PGO

Oruro-PGO is the pose-graph optimizer of an embedded SLAM SoC: the loop-closure back end
that runs Gauss-Newton iterations over up to 256 poses. It linearizes each edge on the
tangent space, accumulates 6x6 blocks into a block-sparse Hessian held in twelve SRAM
banks, factors it by supernodal Cholesky in the host's elimination order, solves and
updates the poses, all in FP32 on an array of fused multiply-add lanes. It is one flat
ASAP7 block with 46 SRAM macros, a 1.2 GHz core clock, an AXI4 manager to DRAM and a
16-bit register ring at 100 MHz.

![Routed layout: M6 (blue) and M7 (pink) over the bank rows](doc/layout_routed.png)

The block is **not signed off**. Version 1.4 was built from commit `185301c` by
`make signoff` on a clean checkout (run 21, layout R19). Its build folder was a copy of
a build of the same commit's flow scripts in a CI clone, so make found every stage up to
date by content and the GDS and every check ran in run 21. CI on another clean checkout
of `185301c`, with an empty build folder, rebuilt every stage, passed all 14 steps and
gave the same routed DEF, byte for byte. The whole sign-off ended SIGNOFF OPEN: 26
checks passed, the lock check had nothing to compare in the clone, and the mutant score
stayed open at 23 of 30 caught against 26. Of the project's own checks, the clock
report misses the insertion target (434.1 ps at SS against 380); the other nine pass.
Both misses stand in `signoff/pending` with their figures, causes and the attempts made
at them.

## Targets and results

All figures come from the closing layout R19, built and checked by run 21 (`make
signoff` on a clean checkout of commit `185301c`: the flow, `signoff run
signoff/oruro_pgo.toml --record` and the project's own checks on the same database).
The runs are recorded in `runs/`. The SRAMs have a typical timing view only, derated by
10% at every corner, so every slack and latency figure that includes an SRAM arc is an
estimate: the setup and hold slack, the bank latencies' timing and the bus-plan segment
slack below.

| Target | Limit | Measured on R19 | Run |
|---|---|---|---|
| Setup slack, func, SS, 5% OCV | >= 0 ps | +24.3 ps (flow's own extraction +9.2 ps); estimate | sign-off, run 21 |
| Hold slack, func, FF | >= 0 ps | +12.9 ps (flow's own extraction +15.6 ps); estimate | sign-off, run 21 |
| Setup and hold, shift mode | >= 0 ps | sign-off slack check passed, 36 of 36 items; estimate | sign-off, run 21 |
| Core clock skew | <= 60 ps | 58.7 ps SS, 50.9 ps TT, 47.7 ps FF, after the ECO stage's skew trim (67.5 ps SS routed before it) | `make clock-report`, run 21 |
| Core insertion from the corner pin | <= 380 ps | **434.1 ps** SS, 336.7 ps TT, 285.7 ps FF (R18: 434.4 ps SS; a tree built from the sink locations reached 380.7 ps SS with 90.7 ps of skew, and 376.5 ps with 66.3 ps once balanced after routing in run 19; not adopted) | `make clock-report`, run 21 |
| SLVT share of cells | <= 32% | 10.0% | `make clock-report`, run 21 |
| Utilization, (cells + macros) / core | 56% at RTL freeze | 55.8% placed, 57.5% routed | `make check-floorplan`, ECO stage, run 21 |
| Die area and aspect | <= 141,170 um2, 1.95 to 2.05 | 141,169 um2 (529.20 x 266.76 um), 1.98 | sign-off goals, run 21 |
| Static IR drop per rail | <= 3% | 1.15% VDD, 1.57% VSS; estimates, since the SRAM power is the specification's figure per macro | sign-off, run 21 |
| Bank read latency L_RD, all 12 banks | <= 6 cycles | 5 cycles; every bank segment has positive slack with extracted parasitics (estimate) | `make store-latency`, `make bus-plan`, run 21 |
| Write-back latency L_WB, all 12 banks | <= 6 cycles | 4 cycles; every segment has positive slack (estimate) | `make store-latency`, `make bus-plan`, run 21 |
| Bus plan: stations as planned, positive slack per segment | every segment | 91 of 91 segments, worst slack +71.8 ps (estimate) | `make bus-plan`, run 21 |
| Update throughput, lanes x interval | <= 216 cycles | 2 x 108 = 216 (`workload`); 216.00 in all 17 jobs of `make update-rate` (five rate cases and the workload at 2 and 6 lanes), each full-rate job also no longer than on commit `7517410`; 2 x 108.0 in the 256-pose job | bench, `make update-rate` and `make full-job`, run 21 |
| Standard cells | about 82,000 (estimate) | 86,827 synthesized; 125,884 routed with tree, repair, hold and scan buffers | synthesis, ECO stage, run 21 |
| Router DRC markers | 0 | 0 | `make check-route`, run 21 |
| Sign-off DRC | no class beyond a stock block's | pass | sign-off, run 21 |
| Mutants caught | 26 of 30 (85%) | **23 of 30** (76.7%); the seven survivors change no output in any run (run 09); survivor 6 is caught by `make sram-writes`, outside sign-off | sign-off, run 21 |
| Hand-off views against the flat design | within 12 ps | 6.0 ps worst port slack difference (SS; 5.8 ps TT, 4.9 ps FF from the same layout in the CI clone) | `make handoff-check`, run 21 |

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
  of 99.586% of lines and 98.449% of branches (the sign-off's coverage check passed 17
  of 17 items in run 21), a check of every SRAM write against the job window in the
  same ten runs (`make sram-writes`), the update rate jobs of five long-column maps at
  2 and 6 lanes, each at 216.00 lane-cycles an update (`make update-rate`), and a run
  at full capacity outside the bench (`make full-job`: 256 poses, 1,020 stored blocks,
  1,815,829 cycles, bit-exact);
- constraints of both modes; the flow from synthesis through the floorplan, the M8/M9
  grid with every rail end fed within one strap pitch, scan swap and stitching of 16
  chains, placement with the bank stations held near their banks, the clock trunk and
  H-tree, routing and an ECO stage on the routed database that repeats its repair
  rounds until an extraction shows no slew or setup miss (one round on R19), trims the
  clock skew by slower threshold flavors of early leaf buffers, and then gives every port
  that meets a flop or a logic gate, and every input whose loads lie over 100 um from its
  pin, a buffer of its own, with no
  router DRC marker, and the GDS;
- in sign-off run 21: size, structure, design, bench, coverage, equivalence, RTL and
  gate-level simulation, DRC, LVS, crossings, grid, electrical, parasitics, slack in
  both modes at every corner, corners, placement, power, macros, exceptions,
  constrained, clocks, SDC, static IR drop of both rails, routing and goals;
  `runs/signoff.csv` holds its figures;
- on R19, in the same run: the routed netlist proved equal to the RTL, the scan shift
  simulation of the routed netlist (16 of 16 chains), the four-state reset test on the
  synthesized netlist (the default of the test), the floorplan and scan check, the
  routed design check, the bus plan (91 of 91 segments), the clock skew target at
  every corner, the bank latencies of the store testbench, the full-capacity job, and
  the hand-off views with their three checks;
- CI (`.ci/run` with an empty HOME) passed all 14 steps on clean clones of commits
  `6a41d39` (the update stream), `b97fef1` (the skew trim) and `185301c` (the port
  buffers of long inputs, the commit of run 21), the last with a routed DEF equal byte
  for byte to run 21's. Later commits change only documents, the generated views of
  R19, the run name that `make pin-table` and `make bus-plan-table` print, and the run
  records.

Open, each with its figure in `signoff/pending`:

- mutants: 23 of 30 caught against 26. No survivor changes any output in the bench runs,
  idle cycles and the cycles after each reset included (run 09). Survivor 6, linearizer
  write-backs while no job runs, is caught by `make sram-writes`, which the sign-off
  bench cannot hold. Five cannot reach an output in a job the specification allows, and
  one only delays a column's start, for which the specification gives no time. The row
  starts with `tool:`: with `patience = 10` the sign-off still cuts each survivor's
  proof at 20 s of CPU and its log stays empty, so none is proved or set aside (runs 18
  to 22; the CI of run 22 tried it again on sign-off version 1.6d);
- clock insertion, 434.1 ps at SS against 380 (run 21): trunk and H-tree meet their
  budget, but the path from a tap to the latest register takes 228.0 ps against 140,
  through three buffer levels above its clock gate and two behind it. The tree settings
  of runs 04 and 07, three attempts at the leaf structure and the clock net layers in
  run 08 and the station regions of runs 13 and 14 did not meet it. In run 18 a tree
  built from the sink locations (`make CLOCK_TREE=sinks`, reviewed as cases C1 to C7 of
  the design review) reached 380.7 ps routed with 90.7 ps of skew, since its sizing
  could not slow the earliest sinks within the slew limit and the estimate read its
  long clock nets short, so it was not adopted. In run 19 a balance stage after routing
  (`flow/clock_balance.tcl`) sized that tree's lower levels again on the routed
  extraction: on layout I it gave 310.2 to 376.5 ps (66.3 ps of skew), but on the trees
  of the committed script the resized cells' nets did not route again cleanly, or came
  back with the latest sinks at 401.0 ps, so the builder's tree stays;
- the SoC clock latency on the AXI and interrupt ports: the port budgets count from the
  block's mean clock arrival, and the window of SoC latency in which the interface
  meets (SS 326.4 to 479.2 ps on R19) is in the integration notes of
  `doc/interface.rst` but not yet agreed with the SoC owner. It is not a sign-off item.

Known weaknesses: the kit's SRAM models OR each write into the old word. The sign-off
command's help on macro models says that it corrects this in the kit's fakeram model
when it supplies the model itself, which covers the 256x128 and 256x64 macros. The
256x32 macros' model is named in the configuration, because the kit also ships an
empty view of them, and the named file ORs each write; the help does not say whether a
named model is corrected, and this was not tested. The full-capacity run uses the
project's own SRAM models (`tb/pgo_tb_sram.sv`) and runs on the RTL only. The SRAM
write check runs on the RTL only, outside the sign-off's score, and measures the
window after a job rather than proving it. The update rate jobs measure five maps; the
bound of the specification's section 5.4 on how far a column's walk can fall behind
its rounds and the bound on the walk's lead at the first round are derived, not proved.
The centre of the band is congested (10,007 of the route stage's 11,095 congestion
markers lie in a 60 x 100 um area there, counted on R14), so the ECO holds the nets it
routes again to a length, and the route stage routes the nets of any marker left after
detailed routing again; that step had no marker to mend in runs 17, 18 and 20 and has
not yet run on one. On R18 the ECO's second round still routed two nets through the
centre band with long detours (a 50 um net routed 199 um long), which its third round
mended. Hold buffers protect logic gates in front of flops on functional paths, from
the skew between gated trees.

## Releases

Version 1.4 is commit `185301c`, built and checked by `make signoff` on a clean
checkout (run 21, layout R19). It is not signed off: the mutant score and the clock
insertion target are open, as listed above. `signoff run --release` was not run, since
an item is open. Against version 1.3 the descriptor walk of the update stream runs
during each column's factor phase, so no round waits for the block map and no job of
`make update-rate` takes longer than on commit `7517410`; the ECO stage adds the clock
skew trim and buffers long input ports at their pins. The later commits change
documents only, and CI passed all 14 steps on a clean clone of `d5e208c` with the same
routed DEF (run 22).

Version 1.3 was commit `0122d27`, built and checked by run 20 (layout R18).

Version 1.2 was commit `84e2a4a`, built and checked by run 18 (layout R16), and
version 1.1 commit `dac4e90`, run 17, with the same layout and figures.

Version 1.0 was commit `3472a79`, built and checked by run 15, with the VDD IR drop open
as well.

## Hand-off

`make handoff` builds the views from the routed database into `build/handoff/`: the
GDS, the LEF abstract, Liberty timing models of the func mode at SS, TT and FF, the
routed netlist with scan, SPEF at each corner and plain SDC of both modes at each
corner. `make handoff-check` compares the abstract with the DEF and the GDS, the models
with the flat routed design, and proves the netlist equal to the RTL. The integration
notes (`doc/interface.rst`, section 8) give the pins, supplies, IR budget, clock latency
window, resets, scan chains and what the models leave out. Their figures are those of the
views of layout R19: run 21, and run 22, which built R19 again from an empty build folder
on commit `450d266` (the same routed DEF) and read the reference arrivals, the SDC and
model differences and the latency window from its views.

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
| `make eco CLOCK_TREE=sinks FLOW_DIR=build/sinks` | the clock tree built from the sink locations (runs 18 and 19) with its balance stage after routing, which was not adopted, in a build folder of its own; outside CI, last run at commit `e8918d8` (run 19) |
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` is an output folder and is never committed. The documents are in `doc/`
(specification, interface with its integration notes, bus plan, design review) and the
run records in `runs/`.
