===========================================================
Tenth pass: clean checkout, release 1.1
===========================================================

The tenth pass is ``make signoff SIGNOFF_ARGS=--record``, run once and without interruption from a clean clone of commit bfe120a, with an empty build folder and an empty HOME, at twelve threads (the flow's pinned count). It is the first clean-checkout pass of the changed routing: the clock trunk routed first, by groups, each alone in a session of its own (runs/trial-10-trunk.rst), the ECO stage keeping the trunk's wires, and the third ECO step's slew repair (runs/trial-11-slew.rst). Stage logs and reports are from that clone's build folder, and the excerpts below are copied from them.

Stages
======

The databases up to global routing are byte-identical to those of release 1.0's release run (ninth pass, commit c23dd33, runs/route-9.rst), since no input of those stages changed, and the detailed-routing and first ECO step's databases are byte-identical to trial 10's (sha256 of ``detail_route.odb`` and ``eco_route.odb``). The later steps gave what trial 11 gave on those databases.

::

    stage            seconds   setup at SS (ps)   hold at FF (ps)   notes
    synth                202
    scan                  16
    floorplan              8                                        84,993 cells, 51.8% of the core
    pdn                  117
    global_place         171
    stitch                19
    detail_place       1,481
    cts                  425        +0.1              +4.2
    global_route         748       +10.1              +6.3          0 overflow
    detail_route       7,447       -12.1              +3.7          extracted; 12 trunk groups in 4,974 s, other nets 2,017 s; 0 router violations
    eco_route          4,989       -10.5              -6.0          every non-trunk wire routed again (2,601 s); last step routed two trunk nets alone (1,247 s); 0 violations
    eco                  894        +1.4              -6.0          nine Vt swaps
    eco_hold           1,889        +1.4              +6.0          two slew buffers, eight HB1xp67 delay cells; 0 router violations
    finish               582        +1.4              +6.0          fillers, GDS
    views                134                                        the four corner and mode sessions side by side, 126 s

Stage times are up to a fifth longer than the trials'; trial 11's stages, checks and sign-off runs shared the machine during the clean run's first two and a half hours, but the ECO stage's first step ran alone and still took 16% longer than in trial 10, for a cause not found. Every stage ran at the flow's twelve threads, so its results do not depend on the load. Detailed routing took 7,447 s against 2,975 s in release 1.0's run, and the ECO stage's first step 4,989 s against 3,902 s: about 93 minutes more in all, of which the trunk's twelve groups take most.

Detailed routing, from reports/detail_route.txt:

::

    trunk routing, each group in a session of its own (0.25 um pin windows, logs/detail_route_trunk*.log)
      trunk nets: 237, pairs whose windows or global routes meet: 682, groups: 12
      group 0: 86 nets, 482 s, router violations 0
      group 1: 57 nets, 430 s, router violations 0
      group 2: 39 nets, 533 s, router violations 0
      group 3: 27 nets, 388 s, router violations 0
      group 4: 11 nets, 363 s, router violations 0
      group 5: 3 nets, 283 s, router violations 0
      group 6: 2 nets, 328 s, router violations 0
      group 7: 2 nets, 541 s, router violations 0
      group 8: 4 nets, 557 s, router violations 0
      group 9: 3 nets, 271 s, router violations 0
      group 10: 1 nets, 264 s, router violations 0
      group 11: 2 nets, 449 s, router violations 0
      trunk time: 4974 s, router violations over the groups: 0
      project rule check on the trunk alone: 0 clock shapes off M5 to M7 on 0 nets

    routing of every other net around the trunk (logs/detail_route_rest.log)
      router violations: 0 (detail_route_drc.rpt)
      detailed route time: 7048 s, of which 2017 s for the other nets

    layer rules on the wires (detail_route_layers.txt)
      clock trunk nets: 237, leaf nets: 725
      trunk wires below M5 away from the net's pins: 3
      project rule check: 3 clock shapes off M5 to M7 on 1 nets (clknet_6_29__leaf_clk_core_regs)
      signal wires on M8 or M9: 0
      wire shapes on M6 and M7: 19203, on a reserved track: 0

    timing with extracted parasitics
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS              -12.1        -0.03          18.7         0.0
      TT              161.5         0.00           9.1         0.0
      FF              216.9         0.00           3.7         0.0

The ECO stage's first step, from reports/eco_route.txt:

::

    reports/eco_route.txt
    changes
      cells added or resized: 6905
      registers over 55.0 ps of clock slew at TT: 0, given 0 new leaf buffers
      SLVT cells 5245 of 100294 (5.2%)
    
    wires removed
      nets whose wires were removed: 87804
      trunk nets that keep their wires: 237; trunk nets touched by the repairs, routed again: 0 ()
    routing (repairs 575 s, logs/eco_repair.log)
      touched trunk nets, each group in a session of its own (0 s):
      router violations over the trunk groups: 0
      every other net around the trunk: 2601 s, router violations 0 (eco_route_drc.rpt)
      project rule check after the route: 5 clock shapes off M5 to M7 on 2 nets (clknet_6_29__leaf_clk_core_regs, u_job_setup.g_result\[23\].result_clk)
      nets ripped up and routed alone (1265 s):
      2 trunk nets, 0 pairs whose windows or global routes meet, 1 groups
      group 0: 2 nets, 1247 s, router violations 0
      router violations over those sessions: 0
      project rule check at the end of the step: 0 clock shapes off M5 to M7 on 0 nets ()
      trunk wires below M5 away from the net's pins: 0
      signal wires on M8 or M9: 0

The third step, from reports/eco_hold.txt:

::

    reports/eco_hold.txt (the lines of each delay cell left out)
    slew repair (pins at 95% of their limit or more at some corner, extracted)
      pins before: 6
      buffers added: 2
      u_traversal._113535_/A: 324.1 ps against 320.0
      u_map._1773_/A: 314.3 ps against 320.0
      u_traversal.u_lanes.g_lane[5].u_lane.child[0][113]$_DFF_P_/SI: 310.6 ps against 320.0
      u_traversal.stage_key[0][140]$_DFF_P_/QN: 310.6 ps against 320.0
      u_map.stage[130]$_SDFF_PP0_/SI: 307.3 ps against 320.0
      u_map.stage[128]$_SDFF_PP0_/QN: 307.3 ps against 320.0
      u_traversal._54792_: BUFx2_ASAP7_75t_L for 1 loads, setup 609.1 to 655.2 ps, hold 53.4 to 15.0 ps
      u_map._1227_: BUFx2_ASAP7_75t_L for 1 loads, setup 536.5 to 600.1 ps, hold 58.1 to 15.2 ps
      eco_slew_014503 at (207.90, 40.50), 0.15 um from its driver u_traversal.stage_key\[0\]\[140\]$_DFF_P_/QN
      eco_slew_114504 at (6.80, 122.85), 3.14 um from its driver u_map.stage\[128\]$_SDFF_PP0_/QN

    changes (hold margin 5.0 ps, setup floor 10.0 ps at the endpoint)
      delay cells added: 8
      cells rejected for setup: 0

    routing
      nets whose wires were removed: 0
      router violations: 0 (eco_hold_drc.rpt)
      detailed route time: 1204 s
      trunk wires below M5 away from the net's pins: 0
      signal wires on M8 or M9: 0
      wire shapes on M6 and M7: 21255, on a reserved track: 0

    timing with extracted parasitics of the new routes
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS                1.4         0.00          26.9         0.0
      TT              162.7         0.00          22.9         0.0
      FF              218.0         0.00           6.0         0.0

    pins over their slew limit at some corner, extracted
      0

    pins at 95% of their slew limit or more, extracted
      0

Sign-off
========

Excerpts: runs/route-10-signoff.txt (the wrapper's lines, the stage times, the sign-off command's lines, the own checks and the run under the release bars), runs/route-10-checks.txt (clock, Vt, floorplan, scan and four-state summaries) and runs/route-10-rules.txt (the rule report), written by runs/route-10-excerpts.sh. The wrapper recorded 21,646 s from start to end.

::

    start Sat Dec 26 19:24:25 UTC 2026 commit bfe120a624098a0e7c3e375508f1dbd66ac0d51e
    end Sun Dec 27 01:25:11 UTC 2026 rc 0 wall 21646 s

    PASS  lvs          7 of 7 items passed, 1106 s
    PASS  electrical   13 of 13 items passed, 1349 s
    PASS  slack        36 of 36 items passed, 1361 s
    PASS  drc          3 of 3 items passed, 1610 s
    PASS  ir           2 of 2 items passed, 1742 s
    PASS  routing      5 of 5 items passed, 2113 s
    PASS  clocks       16 of 16 items passed, 2372 s
    SIGNOFF PASS voxelizer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    check-floorplan: FLOORPLAN CHECK PASSED
    check-floorplan-selftest: floorplan check rejected limits without a die area goal, as it must
    check-rules: RULES CHECK PASSED, report build/flow/reports/final_rules.txt
    check-rules-selftest: rules check rejected every planted offender under its own rule, as it must
    check-clocks: CLOCK CHECK PASSED at FF, report build/flow/reports/final_clocks_FF.txt
    check-clocks-selftest: clock check rejected the early flop and the missing corner, as it must
    check-vt: VT CHECK PASSED, report build/flow/reports/final_vt.txt
    check-vt-selftest: vt check rejected the SLVT share, as it must
    scan-sim: SCAN SHIFT PASS: 16 chains, 10 macros held off
    scan-sim-selftest: scan selftest: the simulation failed chains 5 and 14 and the access to u_leaf_queue.u_ram_odd.u_macro in shift, the macro search fell short without it, and the trace rejected the broken netlist, as they must
    four-state-sim: FOUR-STATE PASS
    four-state-sim-selftest: four-state selftest: the check rejected the egress without the skid reset, as it must
    four-state-sim-netlist: FOUR-STATE PASS
    four-state-sim-netlist-selftest: four-state selftest: the check rejected the egress without the skid reset, as it must
    check-abstract: ABSTRACT CHECK PASSED
    check-abstract-selftest: abstract check rejected the bloated abstract and the wide cover, as it must
    make signoff: the sign-off command and every own check passed

The sign-off command under the release bars (``signoff run signoff/voxelizer.toml --release`` with a folder of its own) was first started on the same build at 00:45, beside the sign-off command of ``make signoff``, at the lowest scheduling priority, and stopped unfinished at 01:00 so that the session could land. It was run again to its end on the same build (build folder of the clean clone, in which no file of build/flow is newer than the wrapper's log; empty HOME), from 01:49:45 to 02:27:57 on 27 December: ``SIGNOFF PASS voxelizer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` in 2,292 s, with the same figures as the run of ``make signoff`` (setup slack 3.256 ps, hold slack 5.99 ps, power 124.26 mW); its lines close runs/route-10-signoff.txt, which runs/route-10-excerpts.sh wrote again from that log. The lock line reads not applicable because the clone has no lock folder beside it; the project's own checkout compares it. Trial 11's build, whose ``eco_hold.odb`` and ``final.def`` are byte-identical to this run's (sha256), had given the same verdict (runs/trial-11-slew.rst).

The routed layout, drawn from the run's GDS by ``make layout-picture``, is doc/images/route-10-layout.png; the README's picture by unit (doc/images/voxelizer.png) is drawn from its DEF by ``make readme-picture``.
