# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![Global placement of trial 1](doc/images/trial-1-placement.png)

Global placement of trial 1 (commit 3d97a8f): the eight front macros in the north row, the leaf-queue pair on the south edge, the traversal unit in red, job setup in orange, ingress in green, egress and the leaf queue in purple, the pass-through in black and the few cells that keep a lane name in blue. Drawn by flow/picture.py.

## Status

The block is not signed off. The full-size RTL, the reference model and the self-checking bench are complete, and sign-off's function checks (lock, design, bench, coverage, mutants) pass. The flow runs through synthesis, scan swap, floorplan, power grid, global placement, scan stitching (16 chains) and detailed placement with electrical repair; timing repair is not run yet. Timing at the trial netlist is not met: the worst setup slack after detailed placement is -260.9 ps at SS against the trial target of -45 ps. The synchronized core reset and the oldest-slot decode in the issue stage lead the failing paths (runs/trial-1-global-place.rst, doc/design_review.rst finding 16). Clock trees, routing, GDS, the hand-off views and the full sign-off run are not built yet, and RTL freeze has not been declared.

Open items stand in signoff/pending. The figures below come from commit 3d97a8f (RTL, bench and flow scripts of trial 1) unless the row says otherwise.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.1 GHz, setup uncertainty 25 ps, SS 0.63 V 100 C | worst setup slack -260.9 ps, total -132.3 ns after detailed placement with electrical repair (-304.9 ps after global placement), not met | trial 1, runs/trial-1-global-place.rst |
| node rate, sustained workload | at least 60% | 76.9% over 21,353 cycles | bench `+test=workload`, `signoff run --only lock,design,bench,coverage,mutants` |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles (42 cycles from depth 3 to depth 9) | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 81,408 synthesized cells with `LANES` = 8, ten macros | trial 1 |
| outline | 1.6:1, long side west to east, 52% | core 231.8 x 145.0 um (1.599:1), 52.0% at the floorplan, 53.1% after global placement | trial 1, floorplan check |
| SLVT share | at most 32% of cells | 11.2% after synthesis | trial 1, scan stage report |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass (three survivors answered by new tests, one left) | `signoff run --only lock,design,bench,coverage,mutants` |
| constraints | port budgets, drivers, loads, derates, exceptions with reasons | `signoff run --early` PARTIAL with lock, placement (taps), exceptions, constrained and sdc passing | trial 1 database |
| clock skew, insertion delay | 80 ps, 350 ps | not built | |
| static IR drop | 3% per rail | not run | |
| manufacturability rules | zero violations on the routed database | not routed; the grid stage counts shapes near reserved tracks | |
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

It runs `signoff run signoff/voxelizer.toml --only lock,design,bench,coverage,mutants`, the reference model's tests, the flow through global placement (which stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on the placed database, and the floorplan and scan target check.

| target | what it does |
|---|---|
| `make bench` | all twelve bench runs in Verilator (tb/run.sh) |
| `make model` | the reference model's tests and the case files |
| `make synth`, `make scan`, `make floorplan`, `make pdn`, `make global_place`, `make stitch`, `make detail_place` | the flow, one stage each, checkpoints in build/flow |
| `make place` | the flow through detailed placement, the placement picture and the floorplan check |
| `make ci` | the CI command above |
