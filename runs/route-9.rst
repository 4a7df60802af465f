===============================================
Ninth pass: clean checkout, third ECO step
===============================================

The ninth pass is ``make signoff SIGNOFF_ARGS=--record``, run once and without interruption from a clean clone of commit c23dd33, with an empty build folder and an empty HOME, at twelve threads (the flow's pinned count). It is the first clean-checkout pass with the ECO stage's third step (flow/eco_hold.tcl), which puts the smallest delay cell that meets each remaining hold miss beside its pin and routes only the touched nets again. Stage logs and reports are from that clone's build folder, and the excerpts below are copied from them.

Stages
======

The databases of detailed placement, the tree, global routing, detailed routing and both earlier ECO steps are byte-identical to the release run's (commit 456d712, runs/route-7.rst), since no input of those stages changed. The third step then gave what its trial on the release run's database gave (runs/trial-8-eco-hold.txt): the same six HB1xp67 cells at the same places.

::

    stage            seconds   setup at SS (ps)   hold at FF (ps)   notes
    synth                250
    scan                  17
    floorplan             10                                        84,993 cells, 51.8% of the core
    pdn                  129
    global_place         145
    stitch                22
    detail_place       1,321        -4.3                            identical to the release run
    cts                  439        +0.1              +4.2
    global_route         749       +10.1              +6.3          0 overflow
    detail_route       2,975       -29.0              +4.4          extracted; 0 router violations
    eco_route          3,902        -4.1              -3.2          6,928 cells added or resized; every wire routed again, 0 violations
    eco                  816        +0.6              -3.2          two Vt swaps
    eco_hold           1,565        +0.6              +5.3          six HB1xp67 delay cells, 3.4 to 3.9 um from their pins; 0 router violations
    finish               545        +0.6              +5.3          fillers, GDS

Stage times differ from the release run's by up to a fifth. A clock-layer experiment with three threads shared the machine from detailed routing to the third ECO step. Every stage ran at the flow's twelve threads, so its results do not depend on the load.

The third step's report (reports/eco_hold.txt):

::

    changes (hold margin 5.0 ps, setup floor 10.0 ps at the endpoint)
      delay cells added: 6
      round 1 u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro/wdata_in[5]: HB1xp67_ASAP7_75t_L, hold -3.2 to 12.3 ps, setup 487.1 to 450.2 ps
      round 1 u_traversal.u_frame_stack.g_bank[4].u_ram.u_macro/wdata_in[24]: HB1xp67_ASAP7_75t_L, hold -2.4 to 11.1 ps, setup 531.3 to 497.1 ps
      ...
    routing
      router violations: 0 (eco_hold_drc.rpt)
      detailed route time: 1099 s
      wire shapes on M6 and M7: 22566, on a reserved track: 0
    timing with extracted parasitics of the new routes
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS                0.6         0.00          27.1         0.0
      TT              161.2         0.00          23.5         0.0
      FF              216.7         0.00           5.3         0.0
    pins over their slew limit at some corner, extracted
      0

Sign-off
========

Excerpts: runs/route-9-signoff.txt (the sign-off command's lines, the own checks, the stage times), runs/route-9-checks.txt (clock, Vt, floorplan, scan and four-state summaries), runs/route-9-rules.txt (the rule report). The wrapper recorded 16,747 s from start to end.

::

    SIGNOFF PASS voxelizer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    make signoff: failed: check-rules

- Slack: setup +2.5 ps at SS, +161.2 at TT, +216.7 at FF; hold +27.1 ps at SS, +23.5 at TT, +5.3 at FF, the same in both modes (sign-off's figures, 5% OCV, extracted parasitics). The worst setup path runs from lane 1's ``survive`` register into the traversal unit's logic; the worst hold endpoint at FF is now the job table's write data (``u_ram_lo`` ``wd_in[28]``), since the six stack-bank pins of the release run got their delay cells.
- Electrical: no pin over its slew or capacitance limit at any corner in either mode; the worst slew is 315 ps at SS against 320.
- Clocks: port skew 33.8 ps (clk_core, SS) against 45.5, clock slew 54.1 ps against 60.
- IR drop: VDD 1.79% (12.5 mV), VSS 2.63% (18.4 mV), with the specification's macro powers (estimate, since the SRAM models state no power of their own).
- Every other check passes: design, size (84,961 cells, buffers and ties aside), structure, bench (16 items; node rate 76.9% over 21,354 cycles), placement, grid, crossings, equivalence, coverage (98.9% of lines, 98.8% of branches), mutants (29 of 30 caught; the survivor is listed in doc/design_review.rst), gate simulation, LVS, parasitics, corners, macros, power (124.3 mW at TT from the workload's activity, estimate), DRC, RTL, exceptions, constrained, SDC, routing (0 opens, 0 shorts, 0 violations, 6.2613e5 um of wire), goals (die area 35,807 um2). The lock check is not applicable in a clone outside the project's parent folder.

Own checks: floorplan, clocks (clk_core 64.4 ps skew and 287.8 ps insertion at SS, 48.3 and 221.9 at TT, 43.1 and 189.1 at FF; clk_fabric 28.3 and 256.7, 29.1 and 219.7, 30.9 and 203.5), Vt (SLVT 5.3% of 100,303 cells), scan shift (16 chains, 10 macros held off), four-state on the RTL and on the netlist, abstract, and each failure test pass. The rule check fails on ``clock_layers`` alone, with the release run's 92 clock shapes off M5 to M7 beyond the pin-access reach: the third ECO step touched no clock net. Its attempts are in runs/clock-layers.rst.

The routed layout, drawn from the run's GDS by ``make layout-picture``, is doc/images/route-9-layout.png.

What this run does not show: the SRAM timing views are typical only, so paths through the macros are estimates; the DRC deck ran on 72 of the die's 360 windows, as the sign-off command draws them.
