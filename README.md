# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![Placement of trial 2](doc/images/trial-2-placement.png)

Detailed placement of trial 2, fifth run (commit daad15c): the eight front macros in the north row, the leaf-queue pair on the south edge, the traversal unit in pink, job setup in orange, ingress, the descriptor queue, configuration registers and slot ring in green, egress and the leaf queue in purple, the pass-through in black and the few lane-named registers in their lane's colour. Drawn by flow/draw.py.

## Status

The block is not signed off. The full-size RTL, the reference model and the self-checking bench are complete, and sign-off's function checks (lock, design, bench, coverage, mutants) pass. The flow runs through synthesis, scan swap, floorplan, power grid, global placement, scan stitching (16 chains), detailed placement with electrical and timing repair, a global-routing congestion estimate and the clock trees. The trial netlist's timing target is met: the worst setup slack after detailed placement is -43.9 ps at SS against -45 ps (runs/trial-2-placement.rst). The scan shift simulation and the four-state reset simulation are written and run in CI.

Open:

- Routing, the ECO stage, GDS, the hand-off views and the full sign-off run in both modes are not built. The scripts of these stages (flow/cts.tcl to flow/views.tcl, mk/backend.mk) and of the project's checks of the routed design (flow/check/rules.tcl, clock_check.tcl, vt_mix.tcl, mk/checks.mk) are in the repository but have not been run end to end. The clock-tree stage has run on this placement: after repair, setup is -10.0 ps at SS and hold is met at SS, TT and FF (+5.2 ps at FF), with a `clk_core` insertion delay of at most 298.3 ps and an arrival spread of 88.9 ps at SS, over the 80 ps skew limit (runs/cts-1.rst, stage figures on estimated parasitics). `make signoff` therefore cannot pass yet.
- The clock tree's `clk_core` arrival spread is 88.9 ps at SS, over the 80 ps skew limit (signoff/pending).
- RTL freeze has not been declared, so the outline below is not yet fixed.
- Global routing of the placed design still overflows 621 tracks, mostly at the mouth of the spine channel.
- The lane stripes of the floorplan are not fenced (signoff/pending).

Figures come from the run named in each row. Trial 2's fifth run used RTL daad15c and flow 650dbb3; the function checks were run on RTL daad15c.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, trial netlist | worst setup slack no worse than -45 ps at SS 0.63 V 100 C, with scan, 5% OCV and 25 ps uncertainty | -43.9 ps, total -0.13 ns after detailed placement with timing repair; hold -8.0 ps before hold repair | trial 2, fifth run, runs/trial-2-placement.rst |
| core clock, routed | 1.1 GHz at SS, hold at SS and FF | not routed | |
| node rate, sustained workload | at least 60% | 76.9% over 21,353 cycles | `signoff run --only lock,design,bench,coverage,mutants` on daad15c |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles (42 cycles from depth 3 to depth 9) | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 86,643 synthesized cells with `LANES` = 8 (72,056 in the traversal unit), 89,303 placed with taps and repair buffers, ten macros; the planned size is corrected (doc/design_review.rst, finding 15) | trial 2, fifth run |
| outline | 1.6:1, long side west to east, 52% | core 236.1 x 147.7 um (1.599:1), die 238.3 x 149.9 um, 52.0% at the floorplan | trial 2, fifth run, floorplan check |
| SLVT share | at most 32% of cells | 2.9% after synthesis | trial 2, fifth run, scan stage report |
| congestion | no overflow at global routing | 621 tracks in 406 gcells (doc/images/trial-2-congestion.png) | trial 2, fifth run |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass; two scheduler survivors shown unobservable in doc/design_review.rst | `signoff run --only lock,design,bench,coverage,mutants` on daad15c |
| scan chains | 16 chains, 14 on clk_core and 2 on clk_fabric, each flushed | 16 chains stitched, 769 flops on each clk_core chain and 273 on each clk_fabric chain, all shifted in simulation | trial 2, fifth run; `make scan-sim-stitched`, also in CI |
| four-state reset | no control output unknown after reset | pass (Icarus, RTL) | `make four-state-sim` in CI |
| constraints | port budgets, drivers, loads, derates, exceptions with reasons | `signoff run --early` PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing | CI, trial 1 database |
| clock skew, insertion delay | 80 ps, 350 ps | `clk_core` spread 88.9 ps at SS (75.0 TT, 68.8 FF), insertion at most 298.3 ps; `clk_fabric` spread 19.8 ps, insertion at most 211.1 ps; skew not met at SS. The clock stage's own figures; the project's clock check has not run on this database | clock-tree run 2 on trial 2's placement, runs/cts-1.rst |
| static IR drop | 3% per rail | not run | |
| manufacturability rules | zero violations on the routed database | not routed; the grid stage finds no grid shape near a reserved track | |
| DRC, LVS, antennas | as the sign-off command judges | not run | |

## Documents

| document | contents |
|---|---|
| doc/plan.rst | the specification: octree, arithmetic and margin, units, loop, floorplan and clocking |
| doc/interface.rst | ports, beat formats, registers, resets, and the outcome where requests meet |
| doc/design_review.rst | faults found in the plan, their fixes and the runs that cover them |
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
| `make signoff` | the whole flow to GDS, the sign-off command and every own check; fails until the later stages exist |
| `make ci` | the CI command above |
