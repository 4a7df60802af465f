# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![The routed block by unit](doc/images/voxelizer.png)

The routed block of the fifth pass (commit 1413a28): the ten SRAM macros, the cells coloured by unit, and the clock nets above the leaf level on M5 to M7. Drawn by flow/readme_picture.py (`make readme-picture`).

## Targets and measured results

Figures are from the fifth pass (runs/route-5.rst): commit 1413a28 (RTL f1cc2ef) through `make signoff` in one build folder, stage by stage, with the sign-off command's run and every own check on its final database (excerpts in runs/route-5-signoff.txt and runs/route-5-checks.txt). Figures that rest on the typical-only SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | 1.1 GHz at SS, hold at SS and FF, every mode | setup -149.5 ps at SS (203 of 24,077 endpoints, 8.84 ns in all; the scheduler's tickets and the fabric reset to the east column); hold -5.9 ps at FF on two SRAM write-data pins (estimate) | fifth pass, sign-off run |
| port skew, clock slew | sign-off's limits | pass; port skew 25.1 ps, clock slew 30.0 ps at TT | fifth pass, sign-off run |
| clock skew, insertion delay | 80 ps, 350 ps at every corner | clk_core 67.9 ps and 283.4 ps at SS, 51.6 and 219.6 at TT, 48.5 and 190.9 at FF; clk_fabric 39.0 and 250.3 at SS, 39.1 and 215.7 at TT, 41.0 and 201.3 at FF; pass | fifth pass, `make check-clocks` |
| electrical | Liberty's slew and capacitance limits | 24 pins over the slew limit at SS, 26 at TT, 89 at FF, worst 413 ps at SS against 320 (`clone8211/A`, a cell that the ECO stage's setup repair cloned); none on the pass-through column | fifth pass, sign-off run |
| node rate, sustained workload | at least 60% | 76.9% over 21,354 cycles | fifth pass, sign-off run (bench) |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 85,987 cells after scan, 94,937 placed with taps, tree and repair buffers, ten macros. The planned size is corrected (doc/design_review.rst, finding 15) | fifth pass |
| outline | 1.6:1, long side west to east, 52%, die within the goal of 35,800 to 35,900 um2 | die 239.382 x 149.580 um (1.6004:1, 35,806.8 um2), core 237.222 x 147.420 um, 51.8% | fifth pass, floorplan stage; sign-off's goal on the die area passes |
| SLVT share | at most 32% of cells | 13.1% | fifth pass, `make check-vt` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass; one mutant survives, the scan-enable gate of the descriptor RAM's write enable, which only scan shift can see, and which the scan shift simulation's failure test applies (doc/design_review.rst, Surviving mutants) | fifth pass, sign-off run, and the function checks on d8ad18a |
| scan chains | 16 chains, 14 on clk_core and 2 on clk_fabric, each flushed, no macro access during shift | all 16 shift on the final netlist (11,481 flops), and no macro enable is 1 or unknown during shift; the failure test breaks chains 5 and 14 and ties one macro enable to `scan_en` | fifth pass, `make scan-sim` |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist (Icarus); the failure test rejects an egress without its skid reset | fifth pass, `make four-state-sim`, `make four-state-sim-netlist` |
| static IR drop | 3% per rail with the specification's macro powers | VDD 1.79% (12.6 mV), VSS 2.63% (18.4 mV) | fifth pass, sign-off run |
| power | reported | 123.5 mW from the `+test=workload` activity (estimate) | fifth pass, sign-off run |
| manufacturability rules | zero violations on the routed database | padding (17,745 cells), reserved tracks (0 of 22,765 wire shapes, 0 of 16,612 grid shapes) and routing pass; 124 clock shapes above the leaf level off M5 to M7 (report in runs/route-5-rules.txt) | fifth pass, `make check-rules` |
| abstract | every reserved M6 and M7 track open | pass; 0 of 468 reserved M6 and 0 of 1,247 reserved M7 tracks covered; the failure test rejects the tool's bloated abstract | fifth pass, `make check-abstract` |
| DRC, LVS, antennas | as the sign-off command judges | DRC and LVS pass; antennas not applicable, since the kit has no antenna rules | fifth pass, sign-off run |
| congestion | no overflow at global routing | 0 tracks before and after repair; 0 router violations after detailed routing and after the ECO stage routed every wire again | fifth pass |

## Status

The block is not signed off, and release 1.0 has not been made: the sign-off command's verdict on the fifth pass is `SIGNOFF FAIL` (26 checks passed; slack and record failed; electrical open), and `make signoff` has not yet run uninterrupted from a clean checkout.

Closed in the fifth pass, each shown by its check on the final database:

- The die is the frozen outline at 1.6:1 on the placement grid, within the outline goal; the floorplan check judges the die, its grid, its area against the goal and the utilization of the frozen cells on every database from the stitched one to the final one.
- The grid stage builds the north VDD strap, and both rails are within 3% (VDD 1.79%, VSS 2.63%).
- The SRAM enables are held off while `scan_en` is high, and the scan shift simulation fails on any macro access during shift (all ten macros were accessed on the fourth pass's netlist).
- The fabric reset synchronizer is clocked from a column leaf, and the fabric clock's skew is within 80 ps at every corner.
- The pass-through clear nets are no longer over the slew limit.
- The abstract leaves every reserved M6 and M7 track open, and the hand-off views include the shift mode's constraints and each corner's insertion delay. Integration notes are in doc/integration.rst.

Open, each in signoff/pending with its figure:

- Setup: -149.5 ps at SS. With the new netlist (the scan-enable gates moved ABC's mapping of the whole flat netlist) and the new outline, detailed placement ended about 76 ps worse than the fourth pass's on the same estimates, most of it on the scheduler's ticket paths (runs/route-5.rst). A restructured ticket logic, applied after this pass, keeps the loop at 7 cycles and passes every bench run, and in a trial run at three threads it reached -2.8 ps after placement and +10.0 ps on global-route parasitics (runs/route-5.rst). The fabric reset to the east column (-149.5 ps) came with the synchronizer's move to the west edge, through a daisy chain of buffers that repair built; the clear tree is now built in placement.
- Hold: -5.9 ps at FF on two SRAM write-data pins after the ECO stage routed every wire again.
- The sixth pass (runs/route-6.rst), with the restructured ticket logic and the changes after the fifth pass, reached -2.8 ps at SS after placement, +0.2 ps after the tree and -6.8 ps after global-route repair, and -114.7 ps at SS (hold -8.7 ps at FF) on the extracted wires after detailed routing, with no router violation. The loss lies on high-fanout nets that repair buffers as chains of BUFx24 with about 100 loads each, which the estimates pass. It has not been through the ECO stage or sign-off.
- Slew: 24 to 89 pins at SS to FF, on cells that the ECO stage's setup repair cloned or buffered in the traversal unit.
- Clock layers: 124 clock shapes above the leaf level off M5 to M7; padding beside tree cells did not reduce them.
- `make signoff` has not run uninterrupted from a clean checkout.

## Release

No release has been made. Release 1.0 is to be cut from a commit whose clean-checkout `make signoff SIGNOFF_ARGS=--record`, in one invocation on an empty build folder, gives `SIGNOFF PASS` with every own check passing, followed by `signoff run signoff/voxelizer.toml --release`. The last routed pass (the fifth) is not signed off, and its misses stand in signoff/pending.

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
| `make cts`, `make global_route`, `make detail_route`, `make eco_route`, `make eco`, `make finish`, `make views` | the back end, one stage each, and the hand-off views in build/flow/views: GDS, the abstract with the reserved tracks open, Liberty for SS, TT and FF in one session each with each corner's insertion delay, netlist, SPEF, and the constraints of each mode |
| `make check-abstract`, `make check-abstract-selftest` | the reserved M6 and M7 tracks that an obstruction of the abstract covers, and its failure test on the tool's bloated abstract |
| `make check-rules`, `make check-clocks`, `make check-vt` and their `-selftest` targets | the project's checks of the routed database: manufacturability rules, clock skew and insertion delay at every corner, Vt mix |
| `make layout-picture`, `make readme-picture` | the routed layout's picture from the GDS, and the small picture by unit from the DEF |
| `make signoff` | the whole flow to GDS and the views, the sign-off command in both modes and every own check; fails if any of them fails; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make ci` | the CI command above |
