# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![The routed block by unit](doc/images/voxelizer.png)

The routed block of the release run (ninth pass, commit c23dd33): the ten SRAM macros, the cells coloured by unit, and the clock nets above the leaf level on M5 to M7. Drawn by flow/readme_picture.py (`make readme-picture`).

## Targets and measured results

Figures are from the release run (runs/route-9.rst): `make signoff SIGNOFF_ARGS=--record` in one invocation from a clean checkout of commit c23dd33, with an empty build folder, in 16,747 s (excerpts in runs/route-9-signoff.txt, runs/route-9-checks.txt and runs/route-9-rules.txt). Figures that rest on the typical-only SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | 1.1 GHz at SS, hold at SS and FF, every mode | met in both modes: setup +2.5 ps at SS, +161.2 at TT, +216.7 at FF; hold +27.1 ps at SS, +23.5 at TT, +5.3 at FF (paths through the SRAMs are estimates) | release run, sign-off |
| port skew, clock slew | sign-off's limits | pass; port skew 33.8 ps, clock slew 54.1 ps | release run, sign-off |
| clock skew, insertion delay | 80 ps, 350 ps at every corner | clk_core 64.4 ps and 287.8 ps at SS, 48.3 and 221.9 at TT, 43.1 and 189.1 at FF; clk_fabric 28.3 and 256.7 at SS, 29.1 and 219.7 at TT, 30.9 and 203.5 at FF; pass | release run, `make check-clocks` |
| electrical | Liberty's slew and capacitance limits | pass; no pin over a limit at any corner | release run, sign-off |
| node rate, sustained workload | at least 60% | 76.9% over 21,354 cycles | release run, sign-off (bench) |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 84,993 cells after scan, 100,303 placed with the tree, repair and hold buffers, ten macros. The planned size is corrected (doc/design_review.rst, finding 15) | release run |
| outline | 1.6:1, long side west to east, 52%, die within the goal of 35,800 to 35,900 um2 | die 239.382 x 149.580 um (1.6004:1, 35,806.8 um2), core 237.222 x 147.420 um, frozen cells 51.8% of the core at the floorplan (52.26% by the floorplan check on the final database) | release run, floorplan check; sign-off's goal on the die area passes |
| SLVT share | at most 32% of cells | 5.3% | release run, `make check-vt` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass; one mutant survives, the scan-enable gate of the descriptor RAM's write enable, which only scan shift can see, and which the scan shift simulation's failure test applies (doc/design_review.rst, Surviving mutants) | release run, sign-off |
| scan chains | 16 chains, 14 on clk_core and 2 on clk_fabric, each flushed, no macro access during shift | all 16 shift on the final netlist (11,601 flops), and no macro enable is 1 or unknown during shift | release run, `make scan-sim` |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | release run, `make four-state-sim`, `make four-state-sim-netlist` |
| static IR drop | 3% per rail with the specification's macro powers | VDD 1.79% (12.5 mV), VSS 2.63% (18.4 mV) | release run, sign-off |
| power | reported | 124.3 mW from the `+test=workload` activity (estimate) | release run, sign-off |
| manufacturability rules | zero violations on the routed database | padding (16,647 cells), reserved tracks (0 of 22,566 wire shapes, 0 of 16,612 grid shapes) and routing pass; **92 clock shapes above the leaf level off M5 to M7** (runs/route-9-rules.txt). The flow now routes the trunk first; its trial on the release run's databases ends the ECO stage's first step with 0 (runs/trial-10-trunk.rst, not a clean-checkout run) | release run, `make check-rules`; trial 10 |
| abstract | every reserved M6 and M7 track open | pass; the failure test rejects the tool's bloated abstract | release run, `make check-abstract` |
| DRC, LVS, antennas | as the sign-off command judges | DRC and LVS pass; antennas not applicable, since the kit has no antenna rules | release run, sign-off |
| congestion | no overflow at global routing | 0 tracks before and after repair; 0 router violations after detailed routing, after the ECO stage routed every wire again, and after its third step | release run |

## Status

The block is not signed off. By the specification it is signed off only when one `make signoff` run from a clean checkout passes as a whole: the sign-off command at every level and every project check. The release run, a clean-checkout `make signoff SIGNOFF_ARGS=--record` of commit c23dd33, gave `SIGNOFF PASS` from the sign-off command in both modes (27 checks passed), and `signoff run signoff/voxelizer.toml --release` on the same build gave `SIGNOFF PASS` (28 passed) under the release bars (runs/route-9.rst); but `make signoff` failed as a whole, on the project rule check's clock-layer item.

- Closed by the release run: setup and hold in both modes at SS, TT and FF (hold +5.3 ps at FF after the ECO stage's third step put six delay cells at the stack-bank pins that missed by 3.1 ps in the seventh pass, runs/route-7.rst), slew and capacitance, clock skew and insertion delay, the outline and its die-area goal, the grid and IR drop, the scan shift and four-state simulations, the Vt mix and the abstract's reserved tracks.
- Open: clock layers. The project rule check counts 92 clock shapes above the leaf level off M5 to M7, beyond the 0.5 um pin-access reach, on the release run's final database (runs/route-9-rules.txt), so `make signoff` fails on `check-rules`. The flow has changed since that run: the detailed-routing stage now routes the clock trunk first, in groups of nets whose pin windows and global routes do not meet, each group alone in a session of its own with M2 to M4 obstructed except its own pin windows, and then every other net around the trunk; the ECO stage keeps the trunk's wires, routes again only the trunk nets that its repairs touch, and ends with a step that rips up and routes alone any trunk net that the rule check still finds off M5 to M7 (doc/plan.rst, Clock trees; runs/clock-layers.rst). No clean-checkout run of the changed flow has been made yet. Its trial on the release run's databases (trial 10, runs/trial-10-trunk.rst) ends with 0 clock shapes off M5 to M7 and passes `check-rules` and `check-clocks`, at about 77 minutes more of routing at twelve threads.
- Open: slew after the reroute. In trial 10 the sign-off command passed every check but the electrical one: one data pin, `u_traversal._113535_/A`, is 4.1 ps over the 320 ps slew limit at SS, since the changed routes lengthened its 101 um net's delay and no ECO step repairs slew on the extracted wires after the first step's reroute. The ECO stage needs such a repair before the clean-checkout run of the changed flow that would make release 1.1.

Each open item stands in signoff/pending with its figure and cause.

## Releases

Each release is named by its commit. Figures in this README are from the release run of release 1.0 until a later release replaces it.

| release | commit | run | verdict | open |
|---|---|---|---|---|
| 1.0 | c23dd33 | runs/route-9.rst: clean-checkout `make signoff SIGNOFF_ARGS=--record`, 16,747 s; `signoff run --release` on the same build | sign-off command `SIGNOFF PASS` in both modes and under `--release`; `make signoff` failed as a whole on `check-rules` | clock layers (92 shapes), so not signed off by the specification's rule |
| candidate, not released | 456d712 | runs/route-7.rst: clean-checkout `make signoff` | `SIGNOFF FAIL`: hold at FF -3.1 ps at five stack-bank pins (the electrical and record items failed only on pending rows that nothing failed under any more); `check-rules` failed (92 shapes) | replaced by 1.0 |

The release run of 1.0 built the hand-off views in build/flow/views, which `make views` rebuilds from that commit: GDS, the abstract with the reserved tracks open, Liberty for SS, TT and FF (one session each), netlist, SPEF and the constraints of each mode. doc/integration.rst gives their figures.

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: octree, arithmetic and margin, units, loop, floorplan and clocking |
| doc/interface.rst | ports, beat formats, registers, resets, and the outcome where requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the runs that cover them |
| doc/integration.rst | outline, pins, reserved tracks, grid, clocks, port budgets, resets, scan and views, for chip integration |
| runs/ | the table of flow runs and a record of each run that decided something |

## Building and testing

The project needs the tools of the ASAP7 flow on this machine: Yosys (with read_slang), OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and the sign-off command `signoff`, which is the project's sign-off. Only its SIGNOFF PASS counts as signed off.

The test command, which CI runs on every landing, is

    make ci

It runs `signoff run signoff/voxelizer.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement and scan stitching (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, the floorplan and scan target check with its failure test, the four-state reset simulation with its failure test, and the scan shift simulation of the stitched netlist.

| target | what it does |
|---|---|
| `make bench` | all twelve bench runs in Verilator (tb/run.sh) |
| `make model` | the reference model's tests and the case files |
| `make synth`, `make scan`, `make floorplan`, `make pdn`, `make global_place`, `make stitch`, `make detail_place` | the flow, one stage each, checkpoints in build/flow |
| `make place` | the flow through detailed placement, the congestion estimate and its pictures, and the floorplan check |
| `make scan-sim`, `make scan-sim-selftest` | the scan shift simulation of a netlist (SCAN_NETLIST) and its failure test |
| `make four-state-sim`, `make four-state-sim-selftest` | the four-state reset simulation of the RTL and its failure test |
| `make cts`, `make global_route`, `make detail_route`, `make eco_route`, `make eco`, `make eco_hold`, `make finish`, `make views` | the back end, one stage each, and the hand-off views in build/flow/views: GDS, the abstract with the reserved tracks open, Liberty for SS, TT and FF in one session each with each corner's insertion delay, netlist, SPEF, and the constraints of each mode |
| `make check-abstract`, `make check-abstract-selftest` | the reserved M6 and M7 tracks that an obstruction of the abstract covers, and its failure test on the tool's bloated abstract |
| `make check-rules`, `make check-clocks`, `make check-vt` and their `-selftest` targets | the project's checks of the routed database: manufacturability rules, clock skew and insertion delay at every corner, Vt mix |
| `make layout-picture`, `make readme-picture`, `make pin-table` | the routed layout's picture from the GDS, the small picture by unit from the DEF, and the integration notes' pin table (doc/pins.inc) from the final database |
| `make signoff` | the whole flow to GDS and the views, the sign-off command in both modes and every own check; fails if any of them fails; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make ci` | the CI command above |
