# Oruro-PGO

Oruro-PGO is the pose-graph optimizer of an embedded SLAM SoC: the loop-closure back end
that runs Gauss-Newton iterations over up to 256 poses. It linearizes each edge on the
tangent space, accumulates 6x6 blocks into a block-sparse Hessian held in twelve SRAM
banks, factors it by supernodal Cholesky in the host's elimination order, solves and
updates the poses, all in FP32 on an array of fused multiply-add lanes. It is one flat
ASAP7 block with 46 SRAM macros, a 1.2 GHz core clock, an AXI4 manager to DRAM and a
16-bit register ring at 100 MHz.

![Routed layout: M6 (blue) and M7 (pink) over the bank rows](doc/layout_routed.png)

The block is **not signed off**. The last whole sign-off run (run 05, on the routed run
R8) failed on grid via stacks and two unbuffered ports, and left the mutant score open.
Both faults are fixed in the flow, and sign-off's DRC, electrical and slack checks pass
on the routed run R9 that comes from the fix. The smaller via stacks raised the static IR drop to 4.14% on VDD and
4.10% on VSS, over the 3% limit, so the grid needs another change. The whole sign-off has not yet run
on R9. The project's own clock and bus-plan checks also miss their targets. Every miss
stands in `signoff/pending` with its figure.

## Targets and results

Flow figures come from the routed run R9 at commit `000d70a` (`make flow`, the flow's
own extraction). Sign-off figures come from the whole sign-off run 05 on R8, whose flow
inputs are those of commit `340d311`, with the testbench of commit `ee4a062`. The runs
are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS, 5% OCV | >= 0 ps | +33.7 ps sign-off (R8); +33.9 ps sign-off (R9) | run 05; slack run on R9 |
| Hold slack, func, FF | >= 0 ps | +4.3 ps sign-off (R8); +6.5 ps sign-off (R9) | run 05; slack run on R9 |
| Setup and hold, shift mode | >= 0 ps | +6.22 ns setup, +4.3 ps hold (R8) | run 05 |
| Core clock skew | <= 60 ps | **62.3 ps** SS, 50.9 ps TT, 43.4 ps FF (R9) | `make clock-report` |
| Core insertion from the corner pin | <= 380 ps | **443.3 ps** SS, 342.3 ps TT, 287.8 ps FF (R9) | `make clock-report` |
| SLVT share of cells | <= 32% | 7.7% (R9) | `make clock-report` |
| Utilization, (cells + macros) / core | 56% at RTL freeze | 55.7% placed, 58.0% routed (R9) | place and route stages |
| Static IR drop per rail | <= 3% | 2.61% VDD, 2.13% VSS (R8); **4.14% VDD, 4.10% VSS** (R9); estimates, since the SRAM power is the specification's figure per macro | run 05; IR run on R9 |
| Bank read latency L_RD, all 12 banks | <= 6 cycles | 5 cycles; every bank segment met with extracted parasitics, worst +109.8 ps (R9) | `tests/unit/store`, `make bus-plan` |
| Write-back latency L_WB, all 12 banks | <= 6 cycles | 4 cycles; every segment met (R9) | `tests/unit/store`, `make bus-plan` |
| Bus plan: stations as planned, positive slack per segment | every segment | **68 of 91** segments; all have positive slack, 23 have a station too far from its bank (R9) | `make bus-plan` |
| Update throughput, lanes x interval | <= 216 cycles | 2 x 108 = 216 | testbench run `workload` |
| Standard cells | about 82,000 (estimate) | 85,974 synthesized; 136,867 routed with tree, repair and scan buffers (R9) | synthesis, route stage |
| Router DRC markers | 0 | 0 (R9) | `make check-route` |
| Sign-off DRC | no class beyond a stock block's | **604 M6.W.2** markers (R8); passed on R9 (3 of 3 items) | run 05; DRC-only run on R9 |
| Ports behind a buffer | every port | **2 ports** without (R8); electrical passed on R9 (13 of 13 items) | run 05; slack and electrical run on R9 |
| Mutants caught | 85% | **23 of 30** (76.7%) | run 05 and CI |

The die is 529.20 x 266.76 um (141,169 um2); the core is 524.88 x 262.44 um (137,750 um2),
2:1 with the long side east-west, which gives the specification's 56% after placement.
`LANES` is 2: trial synthesis gave 86,034 cells at two lanes and 94,322 to 111,575 at
three to six, and two is nearest the estimate (run 02).

## Closed and open

Closed:

- the specification, interface and design review (`doc/`), including the cases of the
  second plan review: the short core reset (fixed, `short_core_reset` run), the ring's
  forwarding buffer and a response on a full ring, and a ring reset released under a
  foreign packet (both already handled by the design, now covered by the `ring` and
  `ring_reset` runs);
- the bit-exact reference model and its generated cases, and the full RTL with all 46
  macros;
- the top-level testbench: ten runs, all passing, with coverage of 99.58% of lines and
  98.63% of branches;
- constraints of both modes; the flow from synthesis through the designed floorplan, the
  M8/M9 grid, scan swap and stitching of 16 chains, the clock trunk and H-tree, routing
  with no router DRC marker, and the GDS;
- in run 05: lock, size, design, structure, bench, coverage, equivalence, RTL and
  gate-level simulation, crossings, placement, parasitics, slack in both modes at every
  corner, corners, LVS, grid, power, clocks, SDC, constraints and exceptions;
- on R9: the routed netlist proved equal to the RTL, the scan shift simulation of the
  routed netlist (16 of 16 chains), the four-state reset test (9 control outputs known)
  and the floorplan and scan check;
- CI (`.ci/run`) passed all 12 steps on a clean clone of commit `09c8ced` in 29 minutes.
  The later grid and port buffer changes went through the same flow and its routed
  check, floorplan check, equivalence, scan shift, reset test and early sign-off on R9,
  all passing, but CI has not been rerun on a clean clone since.

Open, each with its figure in `signoff/pending`:

- static IR drop on R9, 4.14% VDD and 4.10% VSS against 3% (2.61% and 2.13% on R8): the grid's via stacks
  from M5 to M8 now take two rows of cuts to keep the M6 pads within their width rule;
  narrower M8 straps at half the pitch are the next grid;
- the whole sign-off on R9, and its record in `runs/signoff.csv`, which run 05 did not
  write;
- mutants: 23 of 30 caught against 26; six survivors change no port in any job the
  specification allows, one needs a job of more than 187 poses;
- clock skew (62.3 ps at SS) and insertion (443.3 ps): the 462 clock gates make the leaf
  trees about 220 ps deep against the planned 75 ps. A deeper H-tree, SLVT clock gates
  and a repair of the routed tree were tried (runs 04 and 07) and did not meet either;
- bus plan: 23 station placements beyond 50 um of their bank, with positive slack on
  every segment. Placement regions for the stations disturbed the clock tree (run 06);
- the SoC clock latency on the AXI and interrupt ports: the port budgets count from the
  block's mean clock arrival, and the window of SoC latency in which the interface
  meets (SS 351.9 to 468.7 ps on R8) is in the integration notes of `doc/interface.rst`
  but not yet agreed with the SoC owner.

## Using the repository

The tools the project needs are the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools named in `tools/README.rst`,
Verilator, Yosys, OpenROAD, KLayout, ImageMagick and Python 3 with pytest, and the ASAP7
platform of the OpenROAD flow scripts at `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | the test command of continuous integration: model and unit tests, the testbench, coverage and mutants through sign-off, and side by side the flow through detailed routing with its routed-design check, the floorplan and scan check, equivalence, the scan shift and reset simulations and the early sign-off |
| `make flow gds` | synthesis to routed database and GDS under `build/flow/`, each stage redone only when its inputs' content changes |
| `make signoff` | the flow, the whole sign-off run and the project's own checks of what sign-off does not measure |
| `make handoff` | the hand-off views: GDS, LEF abstract, Liberty timing models at SS, TT and FF, netlist, SPEF and SDC |
| `make cases` | regenerates the test cases in `tests/cases/` from the reference model |

`build/` is an output folder and is never committed. The documents are in `doc/`
(specification, interface with its integration notes, bus plan, design review) and the
run records in `runs/`.
