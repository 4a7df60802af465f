# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![Routed layout after the ECO stage](doc/images/eco-4-layout.png)

Routed layout of the fourth pass after its two-step ECO stage (frozen RTL 4e46df5, flow 65d218e), routing layers M2 to M7 from the GDS: the descriptor queue at the north-west corner beside the widened ingress channel, the job-table macros across the spine channel and the five stack macros along the north edge, the leaf-queue pair on the south edge, and the cells in the middle band. Drawn by flow/layout_picture.py.

## Status

The block is not signed off. RTL freeze is declared at commit 4e46df5, and the outline follows from the frozen design (doc/plan.rst, Floorplan): a core of 236.628 by 147.960 um (1.599:1, 35,011.5 um2) in a die of 238.788 by 150.120 um (35,846.9 um2), with 86,993 cells after scan and ten macros at 52.0%. From here an RTL change needs a reason from a report, a review or a failing test.

The fourth pass (runs/route-4.rst) ran `make signoff` on the frozen RTL from synthesis to GDS, the hand-off views, the sign-off command in both modes and every own check. Its ECO stage now has two steps (runs/eco-4.rst). The first (flow/eco_route.tcl) gives registers far from their clock leaf a leaf buffer of their own, repairs slew, setup and hold with new cells (764 added or resized), adds a VDD M8 strap along the north edge, and routes every wire again from the global routes, with no router violation. The second (flow/eco.tcl) makes Vt swaps and gives each new leaf buffer the Vt flavour that puts its registers nearest the clock's mean. The sign-off command, run by `make signoff SIGNOFF_ARGS=--record` on flow 65d218e, passed 25 checks, among them IR drop (VDD 2.01%, VSS 2.61%), clocks (clock slew 52.2 ps at TT, port skew), DRC, LVS, parasitics, routing, equivalence, gate-level simulation, crossings, structure, bench, coverage, mutants and power; slack and electrical stayed open on their pending rows, and clocks failed only on its stale pending row. With that row removed, a second run on the same database ended `SIGNOFF OPEN` with 27 checks passing (record among them) and slack and electrical open (excerpt of both runs in runs/eco-4-signoff.txt). Every miss stands in signoff/pending with its figure.

Open:

- Setup: -33.5 ps at SS at sign-off, 30 of 24,077 endpoints (0.40 ns in all), on the scheduler's slot tickets (`g_slot[7].ticket[10]`). The ECO stage's repair reached +10.9 ps on estimated parasitics, and the new routes took it to -34.3. Hold is met in both modes (+6.2 ps at FF).
- Slew: 99 pins over the limit at every corner, worst 566 ps at SS and 641 at FF against 320, on the west pass-through column's clear nets (about 100 loads on one buffer over 41 um of the column), which the ECO repair passed on estimated parasitics. 216 pins at SS before the new ECO stage.
- The project's clock check (`make check-clocks`) misses clk_fabric skew at FF: 83.0 ps against 80, from the fabric reset synchronizer's new leaf (115.6 ps) to the latest column flop (198.6 ps); 79.4 ps at SS and TT. Sign-off's port-skew item for clk_fabric passes with 0.3 ps to spare at FF (49.7 ps against 50).
- The project's rule check finds 92 clock shapes above the leaf level off M5 to M7 (`make check-rules`), short jogs on M2 to M4 just beyond its pin-access reach; padding, reserved tracks and routing pass.
- The grid stage does not build the north VDD strap; the ECO stage adds it.
- `make signoff` has not run uninterrupted from a clean checkout: the fourth pass ran it in restarted invocations, and the ECO stage and everything after it were run again on that pass's detailed route.
- The lane stripes of the floorplan are not fenced.
- Sign-off adds each macro's power from the configuration to its Liberty power, where the requirements give the figure for analysis alone (signoff/pending, macro_power).

Figures come from the run named in each row. The ECO stage and everything after it ran at commit 65d218e on the fourth pass's detailed route (stages through detailed routing of commit b1f785c, RTL 4e46df5). The first routed pass used RTL daad15c.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | 1.1 GHz at SS, hold at SS and FF, every mode | setup -33.5 ps at SS (TNS -0.40 ns, 30 of 24,077 endpoints); hold met in both modes (+6.2 ps at FF); output and input budgets met | fourth pass with the two-step ECO stage (flow 65d218e), sign-off run (runs/eco-4-signoff.txt) |
| port skew | sign-off's port-skew limits | pass; clk_core 38.1 ps at SS (limit 45.5), clk_fabric 49.7 ps at FF (limit 50) | fourth pass with the two-step ECO stage (flow 65d218e), sign-off run (runs/eco-4-signoff.txt) |
| clock skew, insertion delay | 80 ps, 350 ps at every corner | clk_core 77.9 ps and 296.0 ps at SS, 67.5 and 237.8 at TT, 63.2 and 207.9 at FF; clk_fabric 79.4 and 239.4 at SS, 79.4 and 210.3 at TT, 83.0 (miss) and 198.6 at FF | fourth pass with the two-step ECO stage, `make check-clocks` under `make signoff` (runs/eco-4-checks.txt) |
| clock slew | sign-off's 60 ps at TT | 52.2 ps, 0 of 11,481 clock pins over | fourth pass with the two-step ECO stage (flow 65d218e), sign-off run (runs/eco-4-signoff.txt) |
| node rate, sustained workload | at least 60% | 76.9% over 21,354 cycles | `signoff run --only lock,design,bench,coverage,mutants` on b963bfd |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 86,993 cells after scan with `LANES` = 8 on the frozen RTL; 95,154 placed in the first pass with taps, tree and repair buffers; ten macros. The planned size is corrected (doc/design_review.rst, finding 15) | second pass, floorplan stage; first pass, `make check-vt` |
| outline | 1.6:1, long side west to east, 52% | core 236.628 x 147.960 um (1.599:1), die 238.788 x 150.120 um, 52.0% | frozen RTL 4e46df5, second pass, floorplan stage |
| SLVT share | at most 32% of cells | 9.3% (8,919 cells) | fourth pass with the two-step ECO stage, `make check-vt` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass; two scheduler survivors shown unobservable in doc/design_review.rst | `signoff run --only lock,design,bench,coverage,mutants` on b963bfd; bench again on 4e46df5 |
| scan chains | 16 chains, 14 on clk_core and 2 on clk_fabric, each flushed | all 16 shift on the final netlist (11,481 flops); the failure test breaks chains 5 and 14 | fourth pass with the two-step ECO stage, `make scan-sim`, `make scan-sim-selftest` under `make signoff` (runs/eco-4-checks.txt) |
| four-state reset | no control output unknown after reset | pass on the RTL and on the final netlist (Icarus); the failure test rejects an egress without its skid reset | fourth pass with the two-step ECO stage, `make four-state-sim`, `make four-state-sim-netlist` under `make signoff` |
| static IR drop | 3% per rail with the specification's macro powers | VDD 2.01% (14 mV), VSS 2.61% (18.2 mV), with the ECO stage's north VDD strap | fourth pass with the two-step ECO stage (flow 65d218e), sign-off run (runs/eco-4-signoff.txt) |
| power | reported | 123.6 mW from the `+test=workload` activity | fourth pass with the two-step ECO stage (flow 65d218e), sign-off run (runs/eco-4-signoff.txt) |
| manufacturability rules | zero violations on the routed database | padding (17,437 cells), reserved tracks (0 of 26,318 wire shapes, 0 of 16,568 grid shapes) and routing pass; 92 clock shapes above the leaf level off M5 to M7 | fourth pass with the two-step ECO stage, `make check-rules` under `make signoff` |
| DRC, LVS, antennas | as the sign-off command judges | DRC pass (77 of 384 windows, as the command samples), LVS pass (metal traced to pins; the kit has no LVS deck); antennas not applicable, since the kit has no antenna rules | fourth pass with the two-step ECO stage (flow 65d218e), sign-off run (runs/eco-4-signoff.txt) |
| congestion | no overflow at global routing | 0 tracks after the first route and after repair (runs/route-4.rst); 0 router violations after detailed routing and after the ECO stage routed every wire again (runs/eco-4.rst) | fourth pass and its ECO stage |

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
| `make cts`, `make global_route`, `make detail_route`, `make eco_route`, `make eco`, `make finish`, `make views` | the back end, one stage each, and the hand-off views (GDS, LEF, Liberty for SS, TT and FF in one session each, netlist, SPEF, SDC) in build/flow/views |
| `make check-rules`, `make check-clocks`, `make check-vt` and their `-selftest` targets | the project's checks of the routed database: manufacturability rules, clock skew and insertion delay at every corner, Vt mix |
| `make layout-picture` | the routed layout's picture from the GDS |
| `make signoff` | the whole flow to GDS and the views, the sign-off command in both modes and every own check; fails if any of them fails; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `make ci` | the CI command above |
