# Oruro-PGO

Oruro-PGO is the pose-graph optimizer of an embedded SLAM SoC: the loop-closure back end
that runs Gauss-Newton iterations over up to 256 poses. It linearizes each edge on the
tangent space, accumulates 6x6 blocks into a block-sparse Hessian held in twelve SRAM
banks, factors it by supernodal Cholesky in the host's elimination order, solves and
updates the poses, all in FP32 on an array of fused multiply-add lanes. It is one flat
ASAP7 block with 46 SRAM macros, a 1.2 GHz core clock, an AXI4 manager to DRAM and a
16-bit register ring at 100 MHz.

![Routed layout: M6 (blue) and M7 (pink) over the bank rows](doc/layout_routed.png)

The block is **not signed off**. The whole sign-off run 12, on the routed run R13, ended
SIGNOFF FAIL: 26 checks passed, the mutant score stayed open at 23 of 30 against 26, and
the ir and record checks failed only on two rows of `signoff/pending` that had nothing
left to cover (the IR drop passed at 1.15% and 1.39%, and the record was written for the
first time). Those rows are removed; no whole run has been made since. The project's own
clock report misses both clock targets and the bus plan check misses 23 of 91 segments.
Every miss stands in `signoff/pending` with its figure, its cause and the attempts made
at it.

## Targets and results

All figures come from the routed run R13 at commit `872e39a` (flow inputs), checked
by the whole sign-off run 12 (`signoff run signoff/oruro_pgo.toml --record`, with the
testbench of the same commit) and by the project's own checks on the same database.
The runs are recorded in `runs/`.

| Target | Limit | Measured on R13 | Run |
|---|---|---|---|
| Setup slack, func, SS, 5% OCV | >= 0 ps | +15.8 ps (flow's own extraction +5.9 ps) | sign-off run 12 |
| Hold slack, func, FF | >= 0 ps | +12.5 ps (flow's own extraction +13.4 ps) | sign-off run 12 |
| Setup and hold, shift mode | >= 0 ps | +6.23 ns setup at SS, +12.5 ps hold at FF | sign-off run 12 |
| Core clock skew | <= 60 ps | **75.9 ps** SS, **60.1 ps** TT, 52.9 ps FF (best routed: 62.3 ps, R9) | `make clock-report` |
| Core insertion from the corner pin | <= 380 ps | **482.6 ps** SS, 373.1 ps TT, 314.5 ps FF (best routed: 443.3 ps, R9) | `make clock-report` |
| SLVT share of cells | <= 32% | 7.4% | `make clock-report` |
| Utilization, (cells + macros) / core | 56% at RTL freeze | 55.6% placed, 57.6% routed | `make check-floorplan`, ECO stage |
| Die area and aspect | <= 141,170 um2, 1.95 to 2.05 | 141,169 um2 (529.20 x 266.76 um), 1.98 | sign-off goals |
| Static IR drop per rail | <= 3% | 1.15% VDD, 1.39% VSS (R9: 4.14% and 4.10%); estimates, since the SRAM power is the specification's figure per macro | sign-off run 12 |
| Bank read latency L_RD, all 12 banks | <= 6 cycles | 5 cycles; every bank segment has positive slack with extracted parasitics | `tests/unit/store`, `make bus-plan` |
| Write-back latency L_WB, all 12 banks | <= 6 cycles | 4 cycles; every segment has positive slack | `tests/unit/store`, `make bus-plan` |
| Bus plan: stations as planned, positive slack per segment | every segment | **68 of 91** segments; all have positive slack, 23 have a station too far from its bank | `make bus-plan` |
| Update throughput, lanes x interval | <= 216 cycles | 2 x 108 = 216 (`workload`); 2 x 108.0 in the 256-pose job | bench, `make full-job` |
| Standard cells | about 82,000 (estimate) | 86,004 synthesized; 129,890 routed with tree, repair, hold and scan buffers | synthesis, ECO stage |
| Router DRC markers | 0 | 0 | `make check-route` |
| Sign-off DRC | no class beyond a stock block's | pass, 287 of 1,431 windows drawn by the deck | sign-off run 12 |
| Mutants caught | 26 of 30 (85%) | **23 of 30** (76.7%); the seven survivors change no output in any run (run 09) | sign-off run 12 |
| Hand-off views against the flat design | within 12 ps | 7.3 ps worst port slack difference | `make handoff-check` |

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
  grid, scan swap and stitching of 16 chains, the clock trunk and H-tree, routing and a
  hold ECO stage on the routed database, with no router DRC marker, and the GDS;
- in sign-off run 12: lock, size, structure, design, bench, coverage, equivalence, RTL and
  gate-level simulation, LVS, placement, crossings, grid, DRC, electrical, parasitics,
  slack in both modes at every corner, corners, power, macros, exceptions, constraints,
  clocks, SDC, routing and goals, and the IR drop items of both rails; `runs/signoff.csv`
  holds its 18 figures;
- on R13: the routed netlist proved equal to the RTL, the scan shift simulation of the
  routed netlist (16 of 16 chains), the four-state reset test (9 control outputs known),
  the floorplan and scan check, the bank latencies of the store testbench, and the
  hand-off views with their three checks;
- CI (`.ci/run`) passed all 12 steps on a clean clone of commit `15381f9` in 22.6
  minutes. Later commits change only documents, records, `runs/signoff.csv` and
  `signoff/pending`.

Open, each with its figure in `signoff/pending`:

- mutants: 23 of 30 caught against 26. No survivor changes any output in the bench runs,
  idle cycles and the cycles after each reset included. Six cannot reach an output in a
  job the specification allows, and one only delays a column's start, for which the
  specification gives no time (run 09);
- clock skew (75.9 ps at SS) and insertion (482.6 ps): trunk and H-tree meet their
  budget, but the path from a tap to the latest register takes 268.6 ps against 140,
  through three buffer levels above its clock gate and two behind it. The tree settings
  of runs 04 and 07, and three attempts at the leaf structure and the clock net layers
  in run 08 (the tree builder's gate copies, clones of every gate by location, clock
  nets held to one layer pair) did not meet either target. The scan order of R13 made
  both worse than R9 (443.3 and 62.3 ps);
- bus plan: 23 station placements beyond 50 um of their bank, with positive slack on
  every segment. Placement regions for the stations disturbed the clock tree (run 06);
  regions held only during global placement (run 13, form C) passed all 91 segments
  and met the skew target routed (54.2 ps), but were placed at four threads and left
  slew misses on the ring inputs, so they stay off (`station_regions` in
  `flow/settings.tcl`) until a run at the flow's eight threads is signed off;
- the SoC clock latency on the AXI and interrupt ports: the port budgets count from the
  block's mean clock arrival, and the window of SoC latency in which the interface
  meets (SS 365.4 to 486.8 ps on R13) is in the integration notes of
  `doc/interface.rst` but not yet agreed with the SoC owner. It is not a sign-off item.

Known weaknesses: the kit's SRAM models OR each write into the old word, so the
sign-off bench runs them only on jobs that write a word once; the full-capacity run
uses the project's own SRAM models (`tb/pgo_tb_sram.sv`) and runs on the RTL only.
10,551 hold buffers of R13 protect logic gates in front of flops on functional paths,
from the skew between gated trees.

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
| `make signoff` | the flow, the whole sign-off run and the project's own checks of what sign-off does not measure (scan shift, reset test, clock report, bus plan, floorplan, routed design, bank latencies, full-capacity job) |
| `make handoff`, `make handoff-check` | the hand-off views and their checks |
| `make cell-growth`, `make pin-table` | routed cells by class; the pin table of the integration notes |
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` is an output folder and is never committed. The documents are in `doc/`
(specification, interface with its integration notes, bus plan, design review) and the
run records in `runs/`.
