# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![The routed block by unit](doc/images/voxelizer.png)

The routed block of release 1.3 (its databases are byte-identical to release 1.2's, from which the picture was drawn): the ten SRAM macros, the cells coloured by unit, and the clock nets above the leaf level on M5 to M7. Drawn by flow/readme_picture.py (`make readme-picture`).

## Targets and measured results

Figures are from release 1.3 (twelfth pass, runs/route-12.rst): one uninterrupted `make signoff SIGNOFF_ARGS=--record` of a clean checkout of commit 9b0b523, with an empty build folder and an empty HOME, and the sign-off command with `--release` on that build (excerpts in runs/route-12-signoff.txt, runs/route-12-checks.txt and runs/route-12-rules.txt). Figures that rest on the typical-only SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | 1.1 GHz at SS, hold at SS and FF, every mode | met in both modes: setup +2.1 ps at SS, +163.6 at TT, +218.4 at FF; hold +39.4 ps at SS, +22.5 at TT, +6.9 at FF (functional mode; paths through the SRAMs are estimates); setup +3,990.3 ps at SS, hold +39.4 at SS and +6.9 at FF, as in the functional mode (shift mode) | release 1.3, sign-off |
| scan enable, shift mode | setup and hold at SS, TT and FF (port budgets on both clocks) | timed to all 11,601 scan flops' SE, 43 clock gates' test enables and 20 SRAM enables; worst hold +95.8 ps (SE), +161.2 (clock gate), +69.4 (SRAM enable) at FF, +179.8, +272.8 and +176.7 at SS; setup 3,990.3 ps or more at SS; three delay cells at the pin | release 1.3, `make check-scan-enable`, sign-off |
| port skew, clock slew | sign-off's limits | pass (the clocks items, 16 of 16) | release 1.3, sign-off |
| clock skew, insertion delay | 80 ps, 350 ps at every corner | over every clock pin on the clock nets (11,070 on clk_core, 15 of them at macros, both clocks of each stack bank; 546 on clk_fabric): clk_core 62.7 ps and 287.6 ps at SS, 46.4 and 222.3 at TT, 41.8 and 191.1 at FF; clk_fabric 21.2 and 249.4 at SS, 22.6 and 213.0 at TT, 24.7 and 197.2 at FF; pass | release 1.3, `make check-clocks` |
| electrical | Liberty's slew and capacitance limits | pass; no pin over a limit at any corner (worst data pin 290.0 ps at SS against 320 ps, after the third ECO step buffered the four nets with pins within 5% of the limit) | release 1.3, sign-off |
| node rate, sustained workload | at least 60% | 76.9% over 21,354 cycles | release 1.3, sign-off (bench) |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 84,993 cells after scan, 100,288 standard cells placed with the tree, repair, hold and slew buffers (the Vt check's count), ten macros. The planned size is corrected (doc/design_review.rst, finding 15) | release 1.3 |
| outline | 1.6:1, long side west to east, 52%, die within the goal of 35,800 to 35,900 um2 | die 239.382 x 149.580 um (1.6004:1, 35,806.8 um2), core 237.222 x 147.420 um, frozen cells 51.8% of the core at the floorplan (52.26% by the floorplan check on the final database) | release 1.3, floorplan check; sign-off's goal on the die area passes |
| SLVT share | at most 32% of cells | 5.3% | release 1.3, `make check-vt` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass; one mutant survives, the scan-enable gate of the descriptor RAM's write enable, which only scan shift can see, and which the scan shift simulation's failure test applies (doc/design_review.rst, Surviving mutants) | release 1.3, sign-off |
| scan chains | 16 chains, 14 on clk_core and 2 on clk_fabric, each flushed, no macro access during shift | all 16 shift on the final netlist (11,601 flops), and no macro enable is 1 or unknown during shift | release 1.3, `make scan-sim` |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | release 1.3, `make four-state-sim`, `make four-state-sim-netlist` |
| static IR drop | 3% per rail with the specification's macro powers | VDD 1.79% (12.5 mV), VSS 2.63% (18.4 mV) | release 1.3, sign-off |
| power | reported | 124.3 mW from the `+test=workload` activity (estimate) | release 1.3, sign-off |
| manufacturability rules | zero violations on the routed database | pass: clock layers (237 trunk nets, 12,282 shapes, 0 off M5 to M7 beyond the pin-access reach), padding (16,647 cells), reserved tracks (0 of 24,273 wire shapes, 0 of 16,612 grid shapes) and routing (runs/route-12-rules.txt) | release 1.3, `make check-rules` |
| abstract | every reserved M6 and M7 track open | pass; the failure test rejects the tool's bloated abstract | release 1.3, `make check-abstract` |
| DRC, LVS, antennas | as the sign-off command judges | DRC and LVS pass; antennas not applicable, since the kit has no antenna rules | release 1.3, sign-off |
| congestion | no overflow at global routing | 0 tracks; 0 router violations in every trunk group, after the other nets, after the ECO stage's reroute, and after its third step | release 1.3 |

## Status

Release 1.3 (commit 9b0b523) is signed off. One uninterrupted `make signoff SIGNOFF_ARGS=--record` of a clean checkout, with an empty build folder and an empty HOME, passed as a whole in 15,248 s: the sign-off command gave `SIGNOFF PASS` (27 passed; its record item wrote runs/signoff.csv and is not compared) and every project check and failure test passed. The sign-off command with `--release`, run on that build after the record run, gave `SIGNOFF PASS` with 28 passed, the record compared (runs/route-12.rst). Every database of the build is byte-identical to release 1.2's, so the figures are unchanged.

- Closed by releases 1.2 and 1.3: `scan_en` is timed in shift mode. The shift-mode constraints held it at 1, so its budgets timed nothing. They now hold it at no constant, and three delay cells at the pin mend the shift-mode hold that its `clk_fabric` budget sets at `clk_core`'s loads (-48.7 ps at SS and -40.7 ps at FF on the clock-tree database without them). On the routed build, `make check-scan-enable` times every scan flop's SE, every clock gate's test enable and every SRAM enable from `scan_en` at SS, TT and FF, with hold +69.4 ps or more at FF. The clock check, the stage reports, the ECO stage's clock-slew scans and the views' insertion files count every clock pin on the clock nets, so the five stack banks' write clocks are now counted. Skew and insertion pass at every corner over all 11,616 sinks, and at FF a write clock is the second latest sink (188.3 ps against 191.1). Every routing call holds the wires already in place (commits ef5c2be to b33d4fb). Detailed routing and the ECO stage's first step took 7,742 s in release 1.2's run (7,103 s in release 1.3's), 14 minutes more than in release 1.0's run and within the hour aimed at, with 0 clock shapes off M5 to M7 after each. Setup and hold in both modes at SS, TT and FF, slew and capacitance, the outline and its die-area goal, the grid and IR drop, DRC and LVS, the scan shift and four-state simulations, the Vt mix and the abstract's reserved tracks are unchanged from trial 12.
- Open: nothing of the specification's targets.
- Weaknesses found and listed: the scan-enable check takes the worst path to each pin over both launch clocks, so a budget that went missing on one clock would still leave every pin timed. A probe that groups the paths by launch clock found hold met from each clock at every pin (worst +69.4 ps from `clk_core` and +82.6 from `clk_fabric` at FF), and setup met from each clock at every pin once it kept 64 paths a pin (runs/route-12.rst). The project's check was not changed. The scan enable's chain was sized on the clock-tree database's estimates; the routed hold at FF came out within 3 ps of them. The conflict rule's graph has a clique of 11 trunk nets, so no grouping under that rule needs fewer than 11 sessions. With the wires held, sessions of small groups take 19 to 49 s, so the count matters little. The router's pin access points are removed before each routing call, since with held nets it crashed writing them back. The held nets' pins then have none in the routed database, and whether any later step reads them was not checked (the ECO steps ran clean).

## Releases

Each release is named by its commit. Figures in this README are from release 1.3.

| release | commit | run | verdict | open |
|---|---|---|---|---|
| 1.3 | 9b0b523 | runs/route-12.rst: one clean-checkout `make signoff SIGNOFF_ARGS=--record`, 15,248 s; `signoff run --release` on the same build, 1,786 s | `make signoff` passed as a whole: `SIGNOFF PASS` (27 passed, record written), every own check and failure test; under `--release`, `SIGNOFF PASS` (28 passed) | none |
| 1.2 | 35a8610 | runs/route-11.rst: stages from a clean-checkout `make signoff` of 776ddc2 (14,295 s); `make signoff SIGNOFF_ARGS=--record` of 35a8610 on that build (1,643 s) | `make signoff` passed as a whole: `SIGNOFF PASS` (27 passed, record written), every own check and failure test | no single clean-checkout run of 35a8610; `--release` not run; replaced by 1.3, whose databases are byte-identical |
| 1.1 | bfe120a | runs/route-10.rst: clean-checkout `make signoff SIGNOFF_ARGS=--record`, 21,646 s; `signoff run --release` on the same build, 2,292 s | `make signoff` passed as a whole: `SIGNOFF PASS` (27 passed), every own check; under `--release`, `SIGNOFF PASS` (28 passed) | `scan_en` untimed in shift mode and write clocks left out of the clock check; replaced by 1.2 |
| 1.0 | c23dd33 | runs/route-9.rst: clean-checkout `make signoff SIGNOFF_ARGS=--record`, 16,747 s; `signoff run --release` on the same build | sign-off command `SIGNOFF PASS` in both modes and under `--release`; `make signoff` failed as a whole on `check-rules` | clock layers (92 shapes), so not signed off by the specification's rule; replaced by 1.1 |
| candidate, not released | 456d712 | runs/route-7.rst: clean-checkout `make signoff` | `SIGNOFF FAIL`: hold at FF -3.1 ps at five stack-bank pins; `check-rules` failed (92 shapes) | replaced by 1.0 |

Commits after 9b0b523 change the records and documents only. The build of release 1.3 holds the hand-off views in build/flow/views, which `make views` rebuilds: GDS, the abstract with the reserved tracks open, Liberty for SS, TT and FF (one session each), netlist, SPEF and the constraints of each mode, the shift mode's without a constant on `scan_en`. doc/integration.rst gives their figures.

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
| `make route-hold-selftest` | the routing sessions' held wires: the trunk of the routed database held and given back unchanged, and two planted faults refused |
| `make check-rules`, `make check-clocks`, `make check-vt`, `make check-scan-enable` and their `-selftest` targets | the project's checks of the routed database: manufacturability rules, clock skew and insertion delay at every corner over every clock pin on the clock nets (both clocks of each stack bank), Vt mix, and the shift-mode paths from `scan_en` to the scan flops, the clock gates' test enables and the SRAM enables, timed and met at every corner |
| `make layout-picture`, `make readme-picture`, `make pin-table` | the routed layout's picture from the GDS, the small picture by unit from the DEF, and the integration notes' pin table (doc/pins.inc) from the final database |
| `make signoff` | the whole flow to GDS and the views, the sign-off command in both modes and every own check; fails if any of them fails; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make ci` | the CI command above |
