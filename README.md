# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![The routed block by unit](doc/images/voxelizer.png)

The routed block of release 1.1's release run (tenth pass, commit bfe120a): the ten SRAM macros, the cells coloured by unit, and the clock nets above the leaf level on M5 to M7. Drawn by flow/readme_picture.py (`make readme-picture`).

## Targets and measured results

Figures are from the release run of release 1.1 (tenth pass, runs/route-10.rst): `make signoff SIGNOFF_ARGS=--record` in one invocation from a clean checkout of commit bfe120a, with an empty build folder and an empty HOME, in 21,646 s (excerpts in runs/route-10-signoff.txt, runs/route-10-checks.txt and runs/route-10-rules.txt). Figures that rest on the typical-only SRAM models are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | 1.1 GHz at SS, hold at SS and FF, every mode | met in both modes: setup +3.3 ps at SS, +163.0 at TT, +218.1 at FF; hold +26.8 ps at SS, +22.9 at TT, +6.0 at FF (functional mode; paths through the SRAMs are estimates) | release run, sign-off |
| port skew, clock slew | sign-off's limits | pass; port skew 32.1 ps, clock slew 56.9 ps | release run, sign-off |
| clock skew, insertion delay | 80 ps, 350 ps at every corner | clk_core 64.0 ps and 285.9 ps at SS, 46.8 and 219.9 at TT, 43.6 and 189.9 at FF; clk_fabric 26.6 and 260.5 at SS, 27.5 and 223.0 at TT, 29.6 and 206.8 at FF; pass | release run, `make check-clocks` |
| electrical | Liberty's slew and capacitance limits | pass; no pin over a limit at any corner (worst data pin 303.3 ps at SS against 320 ps, after the third ECO step buffered the two nets with pins within 5% of the limit) | release run, sign-off |
| node rate, sustained workload | at least 60% | 76.9% over 21,354 cycles | release run, sign-off (bench) |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 84,993 cells after scan, 100,304 standard cells placed with the tree, repair, hold and slew buffers (the Vt check's count), ten macros. The planned size is corrected (doc/design_review.rst, finding 15) | release run |
| outline | 1.6:1, long side west to east, 52%, die within the goal of 35,800 to 35,900 um2 | die 239.382 x 149.580 um (1.6004:1, 35,806.8 um2), core 237.222 x 147.420 um, frozen cells 51.8% of the core at the floorplan (52.26% by the floorplan check on the final database) | release run, floorplan check; sign-off's goal on the die area passes |
| SLVT share | at most 32% of cells | 5.2% | release run, `make check-vt` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass; one mutant survives, the scan-enable gate of the descriptor RAM's write enable, which only scan shift can see, and which the scan shift simulation's failure test applies (doc/design_review.rst, Surviving mutants) | release run, sign-off |
| scan chains | 16 chains, 14 on clk_core and 2 on clk_fabric, each flushed, no macro access during shift | all 16 shift on the final netlist (11,601 flops), and no macro enable is 1 or unknown during shift | release run, `make scan-sim` |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist | release run, `make four-state-sim`, `make four-state-sim-netlist` |
| static IR drop | 3% per rail with the specification's macro powers | VDD 1.79% (12.5 mV), VSS 2.63% (18.4 mV) | release run, sign-off |
| power | reported | 124.3 mW from the `+test=workload` activity (estimate) | release run, sign-off |
| manufacturability rules | zero violations on the routed database | pass: clock layers (237 trunk nets, 12,256 shapes, 0 off M5 to M7 beyond the pin-access reach), padding (16,647 cells), reserved tracks (0 of 21,255 wire shapes, 0 of 16,612 grid shapes) and routing (runs/route-10-rules.txt). Release 1.0 had 92 clock shapes off M5 to M7; the flow now routes the trunk first | release run, `make check-rules` |
| abstract | every reserved M6 and M7 track open | pass; the failure test rejects the tool's bloated abstract | release run, `make check-abstract` |
| DRC, LVS, antennas | as the sign-off command judges | DRC and LVS pass; antennas not applicable, since the kit has no antenna rules | release run, sign-off |
| congestion | no overflow at global routing | 0 tracks before and after repair; 0 router violations in every trunk group, after the other nets, after the ECO stage's reroute and its last step, and after its third step | release run |

## Status

The block is signed off, by the specification's rule, at release 1.1 (commit bfe120a): one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of that commit, with an empty build folder and an empty HOME, passed as a whole. The sign-off command gave `SIGNOFF PASS` (27 passed; its record item wrote runs/signoff.csv and is not compared) and every project check and failure test passed (runs/route-10.rst). The sign-off command under the release bars (`signoff run signoff/voxelizer.toml --release`, a folder of its own) on the same build gave `SIGNOFF PASS` (28 passed) in 2,292 s (runs/route-10.rst, runs/route-10-signoff.txt).

- Closed by release 1.1: clock layers (0 clock shapes above the leaf level off M5 to M7, where release 1.0 had 92), since the detailed-routing stage routes the clock trunk first, in groups of nets whose pin windows and global routes do not meet, each group alone in an OpenROAD session of its own with M2 to M4 obstructed except its own pin windows, then every other net around the trunk; the ECO stage keeps the trunk's wires and ends its first step by routing alone any trunk net still off M5 to M7 (doc/plan.rst, Clock trees; runs/clock-layers.rst). Slew after the reroute: the third ECO step buffers each net with a pin within 5% of its slew limit (two nets in this run). Setup and hold in both modes at SS, TT and FF, slew and capacitance, clock skew and insertion delay, the outline and its die-area goal, the grid and IR drop, DRC and LVS, the scan shift and four-state simulations, the Vt mix and the abstract's reserved tracks.
- Flow after release 1.1 (commits ef5c2be to b33d4fb), judged by trial 12 on release 1.1's databases and not yet by a clean-checkout run: every routing call holds the wires already in place. A net that keeps its wires leaves the router for the call and its shapes, the router's patches included, stand as obstructions near the nets being routed; the session gives the wires back and checks them entry by entry (`make route-hold-selftest` plants two faults). In trial 12 (runs/trial-12-hold.rst) the trunk's twelve groups took 1,695 s against 4,974 s in the release run, the calls that route every other net moved no trunk wire (0 clock shapes off M5 to M7 after detailed routing, where the release run had 3, and after the ECO reroute, where it had 5), so the ECO stage's last step had nothing to route (1,265 s in the release run). Detailed routing and the ECO stage's first step took 9,246 s together, 39 minutes more than in release 1.0's run, within the hour aimed at; release 1.1's run took 93 minutes more. The calls that route every other net took 5 and 10 minutes longer, since they cannot move a trunk wire out of the way. On the trial build, `make signoff` passed as a whole: `SIGNOFF PASS` (29 passed; setup +2.1 ps at SS, hold +6.9 ps at FF) and every own check, with 0 clock shapes off M5 to M7; `make route-hold-selftest` passed on its routed database.
- Open: a clean-checkout `make signoff` of the flow after release 1.1, which would be release 1.2; until then release 1.1 is the signed-off release and its figures stand above.
- Weaknesses found and listed: the conflict rule's graph has a clique of 11 trunk nets, so no grouping under that rule needs fewer than 11 sessions (the flow uses 12; runs/clock-layers.rst, seventh entry); with the wires held, sessions of small groups take 21 to 53 s and the count matters little. In release 1.1's run, before the wires were held, the router rerouted two kept trunk nets while it repaired around them, and the stage reports' own layer check placed a via at its bounding box's centre, which is off for asymmetric vias; the flow after release 1.1 holds the wires and places a via at its origin (commit b33d4fb). The third ECO step's report line "nets whose wires were removed" read 0 in release 1.1's run, since the database drops a net's wire when a pin joins or leaves it; it now counts the nets without a wire before the route (commit f300680), not yet seen in a run. The router's pin access points are removed before each routing call, since with held nets it crashed writing them back; the held nets' pins then have none in the routed database; whether any later step reads them was not checked (the ECO steps ran clean in trial 12, and their global routing reads the guides, which come back).

## Releases

Each release is named by its commit. Figures in this README are from the release run of release 1.1.

| release | commit | run | verdict | open |
|---|---|---|---|---|
| 1.1 | bfe120a | runs/route-10.rst: clean-checkout `make signoff SIGNOFF_ARGS=--record`, 21,646 s; `signoff run --release` on the same build, 2,292 s | `make signoff` passed as a whole: sign-off command `SIGNOFF PASS` (27 passed, record written), every own check and failure test; under `--release`, `SIGNOFF PASS` (28 passed) | the trunk routing time is over the hour aimed at |
| 1.0 | c23dd33 | runs/route-9.rst: clean-checkout `make signoff SIGNOFF_ARGS=--record`, 16,747 s; `signoff run --release` on the same build | sign-off command `SIGNOFF PASS` in both modes and under `--release`; `make signoff` failed as a whole on `check-rules` | clock layers (92 shapes), so not signed off by the specification's rule; replaced by 1.1 |
| candidate, not released | 456d712 | runs/route-7.rst: clean-checkout `make signoff` | `SIGNOFF FAIL`: hold at FF -3.1 ps at five stack-bank pins (the electrical and record items failed only on pending rows that nothing failed under any more); `check-rules` failed (92 shapes) | replaced by 1.0 |

Commits after bfe120a change the records and documents, the stage wrapper's time table (now written under a lock, since the views' sessions finish side by side), the third ECO step's two slack procedures, which became one (run up to legalization on trial 10's database, it chose the same cells with the same slacks), and, from ef5c2be on, the routing sessions (held wires, above) and the third ECO step's report; no figure in the table above depends on them, and the flow at the head of main has had trial 12 only. The release run of 1.1 built the hand-off views in build/flow/views, which `make views` rebuilds from that commit: GDS, the abstract with the reserved tracks open, Liberty for SS, TT and FF (one session each), netlist, SPEF and the constraints of each mode. doc/integration.rst gives their figures.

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
