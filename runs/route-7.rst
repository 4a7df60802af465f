==========================================
Seventh pass: clean checkout, fanout trees
==========================================

The seventh pass is ``make signoff SIGNOFF_ARGS=--record``, run once and without interruption from a clean clone of commit 456d712, with an empty build folder and an empty HOME, at twelve threads (the flow's pinned count). It is the first pass with the fanout trees that placement builds for high-fanout data nets (flow/fanout_tree.tcl). Stage logs and reports are from that clone's build folder; the excerpts below are copied from them.

Cause and fix
=============

The sixth pass (runs/route-6.rst) reached -6.8 ps at SS on global-route parasitics and then -114.7 ps on the extracted wires. Its worst path ran through a select net of the loop datapath that repair had buffered as a daisy chain of BUFx24 "wire" buffers, each driving about 100 loads over 30 to 60 um, with the next buffer at the far end of the loaded wire. On one hop, from ``wire1410`` (97 loads) to ``wire1408`` 29 um away, global-route parasitics gave 63.6 ps of wire delay and 196 ps of slew; extraction gave 109.6 ps and 331 ps, with the same wire capacitance (32.8 against 31.7 fF). The routed net has 185 um of wire, mostly on M2 and M3, and 416 vias: the router joins a hundred pins in a chain rather than in the Steiner tree that the estimate assumes, so the resistance from the driver to the far pins is about 1.7 times the estimate's. With every wire resistance scaled by 1.7, the sixth pass's placement read -140.8 ps at SS (TNS -51.4 ns) instead of -3.8 ps.

The fix does not build such wires. Before electrical repair, placement splits every data net with more than 32 loads into the fewest compact groups of at most 16 loads, by recursive splits along the longer side of the loads' box, with a buffer at each group's centre, and groups the group buffers the same way until the driver sees at most 16 loads. Clock nets, nets that load a clock pin, constants, clock-gate outputs and the scan enable's distribution keep their own buffering (reports/fanout_trees.txt):

::

    fanout trees: nets with more than 32 loads, groups of at most 16 (flow/fanout_tree.tcl)
    u_traversal._63148_      SDFHx1_ASAP7_75t_L     575  36 3
    u_traversal._30703_      INVx4_ASAP7_75t_SL     382  24 2
    u_traversal._55959_      SDFHx1_ASAP7_75t_L     358  23 2
    ...
    nets: 202, buffers: 1105

A first version of the stage skipped every net that a scan flop drives: the scan enable is under case analysis, so the port keeps no buffer, and the skip list took the output net of every cell on the enable's net. The stage now follows only buffers and inverters from the enable. Found from the tree report (151 nets instead of 203 in a trial on the stitched database) before the pass was started.

Stages
======

The same twelve-thread detailed placement, run before the pass in the project's own build folder, gave identical reports, so the stage repeats exactly.

::

    stage            seconds   setup at SS (ps)   hold at FF (ps)   notes
    synth                199
    scan                  15
    floorplan              9                                        84,993 cells, 51.8% of the core
    pdn                  119
    global_place         115
    stitch                13
    detail_place       1,352        -4.3                            202 fanout trees, 1,105 buffers
    cts                  518        +0.1              +4.2          clk_fabric spread 19.5 ps at SS
    global_route         767       +10.1              +6.3          after repair; 0 overflow; -30.7 and -5.2 before
    detail_route       2,560       -29.0              +4.4          extracted; 0 router violations; TNS -0.70 ns

With every wire resistance scaled by 1.7, the new placement read -134.6 ps (TNS -46.7 ns) against the sixth pass's -140.8 ps (TNS -51.4 ns). That figure scales every net, and most nets are short, so it overstates what routing costs; the extracted result is the measure: -29.0 ps after detailed routing, against -114.7 ps in the sixth pass, and hold at FF +4.4 ps against -8.7.

After detailed routing 87 endpoints fail at SS: 36 in the scheduler, 30 in the leaf queue, 20 in the traversal unit's lane logic and one at a stack bank. The worst path starts at a lane's ``survive`` register and passes two long-wire buffers of repair (``wire3841``, 111.1 ps for 9.4 fF, and ``wire2119``, 100.7 ps), which carry the lane results across the traversal unit to the scheduler and the leaf queue.

ECO stage
=========

The first step (flow/eco_route.tcl) repaired slew, setup with a 15 ps margin and hold with a 20 ps margin on the extracted wires, then routed every wire again. The hold margin of 20 ps on every endpoint cost 6,463 hold buffers (6,928 cells added or resized, against 1,493 in the fifth pass with 10 ps), and the reroute took 23 ps of hold from the stack banks' write data all the same (reports/eco_route.txt):

::

    timing                                   SS setup   SS TNS   FF hold   FF hold TNS
    before the fixes, extracted               -29.0      -0.70      +4.4        0.0
    after repair and legalization             +15.1       0.00     +20.0        0.0
    extracted after the reroute (2,564 s)      -4.1      -0.01      -3.2       -9.4
    after the second step's Vt swaps           +0.6       0.00      -3.2       -9.4

The reroute ended with no router violation. The second step swapped two cells' Vt flavour for setup. No pin was over its slew limit at any corner.

Sign-off
========

Excerpts: runs/route-7-signoff.txt (the sign-off command's lines, the own checks, the stage times), runs/route-7-checks.txt (clock, Vt, floorplan and rule summaries), runs/route-7-rules.txt (the rule report). The wrapper recorded 14,460 s from start to end.

::

    SIGNOFF FAIL voxelizer (not signed off): 25 passed; failed: slack, electrical, record
    make signoff: failed: signoff check-rules

- Setup is met at every corner in both modes: +2.5 ps at SS (sign-off's figure). The pending row for setup fails only because nothing fails under it any more.
- Electrical: no pin over its slew or capacitance limit. The pending row for slew fails for the same reason.
- Hold at FF: -3.1 ps in both modes on five stack-bank write-data pins (``g_bank[2]`` ``wdata_in[5]``, ``g_bank[4]`` ``wdata_in[17]`` to ``[24]``), 9.0 ps in all. The launching register is clocked at 142.9 ps and the bank's write clock at 185.9 ps, with 21.2 ps of wire from the bank's clock buffer to the pin, against 50 ps of macro hold and 8 ps of uncertainty.
- Record: written with ``--record`` (runs/signoff.csv); the pending row for the record fails because nothing fails under it.
- Every other check passes: design, size, structure, bench, placement, grid, crossings, equivalence, coverage, mutants (one survivor, listed in doc/design_review.rst), gate simulation, LVS, parasitics, corners, macros, power (124.3 mW, estimate), DRC, RTL, IR (VDD 1.79%, VSS 2.63%), exceptions, clocks (clock skew 60.3 ps, port skew 33.8 ps, clock slew 54.1 ps), constrained, SDC, routing (626,117 um of wire), goals. The lock check is not applicable in a clone outside the project's parent folder.

Own checks: floorplan, clocks (clk_core 64.4 ps skew and 287.8 ps insertion at SS, 48.3 and 221.9 at TT, 43.1 and 189.1 at FF; clk_fabric 28.3 and 256.7, 29.1 and 219.7, 30.9 and 203.5), Vt (SLVT 5.3%), scan shift (16 chains, 10 macros held off), four-state on the RTL and the netlist, abstract, and each failure test pass. The rule check fails on ``clock_layers`` alone, with 92 clock shapes off M5 to M7 beyond the pin-access reach (runs/clock-layers.rst).

After the pass
==============

The three pending rows that this pass closed (setup, slew, record) are removed. For hold, the ECO stage's first step now keeps 10 ps of margin at the registers and gives the macros 30 ps more, as extra hold uncertainty on their clock pins during that repair only (flow/eco_route.tcl). It was run on this pass's routed database in a scratch folder at six threads (runs/trial-7-eco-hold.txt):

::

    ECO first step                               cells changed   SS setup   FF hold   after the reroute
    release run: 20 ps margin everywhere                  6,928      -4.1      -3.2
    trial: 10 ps, and 30 ps more at the macros            1,268      -6.6      +8.4

Hold at FF is met after the reroute with 8.4 ps to spare, with a fifth of the changes. Setup at SS reads 2.5 ps worse than in the release run after the reroute; the trial's second step (Vt swaps, nine cells) took it to +2.1 ps, with hold at FF still +8.4 ps. That step's report also counts 30 pins over their slew limit at some corner on the extracted wires, where the release run had none. Read on the trial's database (all three corners, extracted): they are hold buffers of the first step (``hold8047`` to ``hold8221``, outputs up to 540.8 ps against 320 at SS) and the gates and fanout-tree buffers that they drive, most in the job setup unit (``u_job_setup._7059_/A``, 561.1 ps). The first step repairs slew before it repairs hold, so the hold buffers' nets are never judged for slew before the reroute; the fix, not yet made or tried, is a second slew repair after the hold repair. The trial's views and sign-off were not run, and it has not been through a clean-checkout run.
