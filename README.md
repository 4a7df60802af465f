# Lousada-VOX

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box that covers a robot link over a trajectory segment, it walks an octree of the workspace depth-first in Z-order and returns every leaf that the box may overlap, as records of a 24-bit Morton key and an 8-bit leaf mask. Jobs arrive on a 128-bit valid/ready stream and records leave on a 64-bit stream. A 272-bit map-update bus passes through on its own clock. The block is one flat level, `voxelizer`, for ASAP7 at 1.1 GHz with ten SRAM macros, and the chip carries four copies.

![Routed layout of the fourth pass](doc/images/route-4-layout.png)

Routed layout of the fourth pass (frozen RTL 4e46df5, flow 6c4bd99), routing layers M2 to M7 from the GDS: the descriptor queue at the north-west corner beside the widened ingress channel, the job-table macros across the spine channel and the five stack macros along the north edge, the leaf-queue pair on the south edge, and the cells in the middle band. Drawn by flow/layout_picture.py.

## Status

The block is not signed off. RTL freeze is declared at commit 4e46df5, and the outline follows from the frozen design (doc/plan.rst, Floorplan): a core of 236.628 by 147.960 um (1.599:1, 35,011.5 um2) in a die of 238.788 by 150.120 um (35,846.9 um2), with 86,993 cells after scan and ten macros at 52.0%. From here an RTL change needs a reason from a report, a review or a failing test.

The fourth pass (runs/route-4.rst) ran `make signoff` on the frozen RTL from synthesis to GDS, the hand-off views, the sign-off command in both modes and every own check. Its floorplan moves the descriptor-queue macro west and widens the ingress channel from 10 to 19.5 um, which removed the global-route overflow of the third pass, and soft blockages at the 64x256 RAM pins leave room for their hold buffers. Detailed placement keeps the west pass-through column at the west edge. The ECO stage makes Vt swaps alone, since a full repair left the incremental route with 70 violations. SIGNOFF_SUMMARY

Open:

OPEN_ITEMS

Figures come from the run named in each row. The fourth pass used RTL 4e46df5 with the stages through detailed routing of commit b1f785c and the ECO stage and later of commit 6c4bd99. The first routed pass used RTL daad15c.

## Targets and measured results

| target | specification | measured | run |
|---|---|---|---|
| core clock, routed | 1.1 GHz at SS, hold at SS and FF, every mode | setup -1,057.7 ps at SS (TNS -30.55 ns, 222 endpoints), -581.1 at TT, -327.9 at FF; hold -7.8 ps at FF; shift mode: setup met, hold -7.8 ps at FF; out_valid -126.9 ps at SS | first routed pass, sign-off run (runs/route-1-signoff.txt) |
| port skew | sign-off's port-skew limits | clk_core 39.0 ps at SS (limit 45.5), clk_fabric 23.9 ps (limit 50) | first routed pass, sign-off run |
| clock skew, insertion delay | 80 ps, 350 ps at every corner | clk_core 71.6 ps and 297.7 ps at SS, 61.2 and 237.2 at TT; clk_fabric 54.4 and 271.4 at SS, 55.3 and 242.2 at TT | first routed pass, `make check-clocks` as of bda8652 (runs/route-1-checks.txt) |
| clock slew | sign-off's 60 ps at TT | 77.5 ps, 42 of 11,312 clock pins over | first routed pass, sign-off run |
| node rate, sustained workload | at least 60% | 76.9% over 21,354 cycles | `signoff run --only lock,design,bench,coverage,mutants` on b963bfd |
| loop latency | a popped frame yields the next frame within 7 cycles | 7 cycles | bench `+test=loop_latency` |
| size | about 48,000 placed cells, ten SRAM macros | 86,993 cells after scan with `LANES` = 8 on the frozen RTL; 95,154 placed in the first pass with taps, tree and repair buffers; ten macros. The planned size is corrected (doc/design_review.rst, finding 15) | second pass, floorplan stage; first pass, `make check-vt` |
| outline | 1.6:1, long side west to east, 52% | core 236.628 x 147.960 um (1.599:1), die 238.788 x 150.120 um, 52.0% | frozen RTL 4e46df5, second pass, floorplan stage |
| SLVT share | at most 32% of cells | 8.1% | first routed pass, `make check-vt` |
| bench, coverage, mutants | all runs pass, 90% lines and branches, mutant bars | pass, pass, pass; two scheduler survivors shown unobservable in doc/design_review.rst | `signoff run --only lock,design,bench,coverage,mutants` on b963bfd; bench again on 4e46df5 |
| scan chains | 16 chains, 14 on clk_core and 2 on clk_fabric, each flushed | all 16 shift on the routed netlist; the failure test breaks chains 5 and 14 | first routed pass, `make scan-sim`, `make scan-sim-selftest` |
| four-state reset | no control output unknown after reset | pass on the RTL and on the routed netlist (Icarus) | `make four-state-sim`, `make four-state-sim-netlist` on the first routed pass |
| static IR drop | 3% per rail with the specification's macro powers | VDD 8.16% (57.1 mV), VSS 7.67% | first routed pass, sign-off run |
| power | reported | 123.0 mW from the `+test=workload` activity | first routed pass, sign-off run (runs/signoff.csv) |
| manufacturability rules | zero violations on the routed database | padding, reserved tracks (0 of 43,683 wire shapes, 0 of 13,398 grid shapes) and routing pass; 72 clock shapes above the leaf level off M5 to M7 | first routed pass, `make check-rules` |
| DRC, LVS, antennas | as the sign-off command judges | DRC pass (72 of 360 windows, as the command samples), LVS pass (metal traced to pins; the kit has no LVS deck); antennas not applicable, since the kit has no antenna rules | first routed pass, sign-off run |
| congestion | no overflow at global routing | 0 tracks; 0 router violations after detailed routing and after the ECO | first routed pass, runs/route-1.rst |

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
