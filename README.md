# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![Routed layout of the fourth pass](doc/images/route-4-layout.png)

Routed layout of the fourth pass (frozen RTL 4e46df5, flow 6c4bd99), routing layers M2 to M7 from the GDS: the descriptor queue at the north-west corner beside the widened ingress channel, the job-table macros across the spine channel and the five stack macros along the north edge, the leaf-queue pair on the south edge, and the cells in the middle band. Drawn by flow/layout_picture.py.

## Status

The block is not signed off. RTL freeze is declared at commit 4e46df5, and the outline follows from the frozen design (doc/plan.rst, Floorplan): a core of 236.628 by 147.960 um (1.599:1, 35,011.5 um2) in a die of 238.788 by 150.120 um (35,846.9 um2), with 86,993 cells after scan and ten macros at 52.0%. From here an RTL change needs a reason from a report, a review or a failing test.

The fourth pass (runs/route-4.rst) ran `make signoff` on the frozen RTL from synthesis to GDS, the hand-off views, the sign-off command in both modes and every own check. Its floorplan moves the descriptor-queue macro west and widens the ingress channel from 10 to 19.5 um, which removed the global-route overflow of the third pass, and soft blockages at the 64x256 RAM pins leave room for their hold buffers. Detailed placement keeps the west pass-through column at the west edge. The ECO stage makes Vt swaps alone, since a full repair left the incremental route with 70 violations. The sign-off command ended `SIGNOFF FAIL` with 24 checks passing, among them DRC, LVS, parasitics, routing, equivalence, gate-level simulation, crossings, structure, bench, coverage and mutants; slack, electrical and record failed, and ir and clocks stayed open on their pending rows (runs/route-4.rst, excerpt in runs/route-4-signoff.txt). Every miss stands in signoff/pending with its figure.

Open:

- Setup: -31.6 ps at SS at sign-off, 40 of 24,077 endpoints (0.40 ns in all), worst on the west pass-through column's input path (`map_in[261]`), then the scheduler's slot tickets. Detailed routing left -76.3 ps, and the ECO stage's 463 Vt swaps took it to -31.6. Hold is met in both modes.
- Slew: 216 pins over the limit at SS, 94 at TT and 143 at FF, worst 400.9 ps at SS against 320, among them the west pass-through column's gates. The ECO stage makes Vt swaps alone, because its full repair (electrical, setup and hold, 113 new cells) left the incremental route with 70 violations, 36 of them shorts, so these nets were not repaired after routing.
- Static IR drop: VDD 3.57% (25 mV) against 3%, worst at the `clk_fabric` leaf buffer in the north-west corner; VSS is within its limit.
- Clock slew: 77.2 ps at TT against 60 on the two flops of the fabric reset synchronizer.
- The record check fails because the figures moved from the first pass's; runs/signoff.csv has not been recorded again.
- The project's rule check finds 86 clock shapes above the leaf level off M5 to M7 in the fourth pass (`make check-rules`), short jogs on M2 to M4 just beyond its pin-access reach; padding, reserved tracks and routing pass.
- The ECO stage's own repair with new cells does not route cleanly; it is reduced to Vt swaps until that is solved.
- `make signoff` ran to its end on an empty build folder in the fourth pass, but in ten invocations, restarted after fixes to the stage scripts, with make keeping each stage whose inputs had not changed; it has not run uninterrupted from a clean checkout.
- The lane stripes of the floorplan are not fenced.

Figures come from the run named in each row. The fourth pass used RTL 4e46df5 with the stages through detailed routing of commit b1f785c and the ECO stage and later of commit 6c4bd99. The first routed pass used RTL daad15c.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | 1.1 GHz at SS, hold at SS and FF, every mode | setup -31.6 ps at SS (TNS -0.40 ns, 40 of 24,077 endpoints); hold met in both modes (+4.9 ps at FF in the flow's extraction); output and input budgets met | fourth routed pass, sign-off run (runs/route-4-signoff.txt) |
| port skew | sign-off's port-skew limits | pass; clk_core 38.1 ps at SS (limit 45.5), clk_fabric 29.0 ps (limit 50) in the flow's extraction | fourth routed pass, sign-off run and reports/finish.txt |
| clock skew, insertion delay | 80 ps, 350 ps at every corner | clk_core 78.8 ps and 295.0 ps at SS, 65.3 and 233.9 at TT, 60.4 and 203.6 at FF; clk_fabric 60.4 and 242.7 at SS, 59.3 and 213.7 at TT, 61.4 and 203.0 at FF | fourth routed pass, `make check-clocks` under `make signoff` (runs/route-4-checks.txt) |
| clock slew | sign-off's 60 ps at TT | 77.2 ps, 2 of 11,481 clock pins over (fabric reset synchronizer) | fourth routed pass, sign-off run |
| node rate, sustained workload | at least 60% | 76.9% over 21,354 cycles | `signoff run --only lock,design,bench,coverage,mutants` on b963bfd |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 86,993 cells after scan with `LANES` = 8 on the frozen RTL; 95,154 placed in the first pass with taps, tree and repair buffers; ten macros. The planned size is corrected (doc/design_review.rst, finding 15) | second pass, floorplan stage; first pass, `make check-vt` |
| outline | 1.6:1, long side west to east, 52% | core 236.628 x 147.960 um (1.599:1), die 238.788 x 150.120 um, 52.0% | frozen RTL 4e46df5, second pass, floorplan stage |
| SLVT share | at most 32% of cells | 8.9% (8,466 of 95,627) | fourth routed pass, ECO stage report |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass; two scheduler survivors shown unobservable in doc/design_review.rst | `signoff run --only lock,design,bench,coverage,mutants` on b963bfd; bench again on 4e46df5 |
| scan chains | 16 chains, 14 on clk_core and 2 on clk_fabric, each flushed | all 16 shift on the routed netlist; the failure test breaks chains 5 and 14 | first routed pass, `make scan-sim`, `make scan-sim-selftest` |
| four-state reset | no control output unknown after reset | pass on the RTL and on the routed netlist (Icarus) | `make four-state-sim`, `make four-state-sim-netlist` on the first routed pass |
| static IR drop | 3% per rail with the specification's macro powers | VDD 3.57% (25 mV), VSS within 3% | fourth routed pass, sign-off run |
| power | reported | 123.5 mW from the `+test=workload` activity | fourth routed pass, sign-off run |
| manufacturability rules | zero violations on the routed database | padding (17,437 cells), reserved tracks (0 of 25,824 wire shapes, 0 of 16,068 grid shapes) and routing pass; 86 clock shapes above the leaf level off M5 to M7 | fourth routed pass, `make check-rules` under `make signoff` |
| DRC, LVS, antennas | as the sign-off command judges | DRC pass (77 of 384 windows, as the command samples), LVS pass (metal traced to pins; the kit has no LVS deck); antennas not applicable, since the kit has no antenna rules | fourth routed pass, sign-off run |
| congestion | no overflow at global routing | 0 tracks after the first route and after repair; 0 router violations after detailed routing, none routed again in the ECO | fourth routed pass, runs/route-4.rst |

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
| `make cts`, `make global_route`, `make detail_route`, `make eco`, `make finish`, `make views` | the back end, one stage each, and the hand-off views (GDS, LEF, Liberty for SS, TT and FF in one session each, netlist, SPEF, SDC) in build/flow/views |
| `make check-rules`, `make check-clocks`, `make check-vt` and their `-selftest` targets | the project's checks of the routed database: manufacturability rules, clock skew and insertion delay at every corner, Vt mix |
| `make layout-picture` | the routed layout's picture from the GDS |
| `make signoff` | the whole flow to GDS and the views, the sign-off command in both modes and every own check; fails if any of them fails |
| `make ci` | the CI command above |
