==========================================================
Trial 11: slew repair in the third ECO step, make signoff
==========================================================

Trial 10 (runs/trial-10-trunk.rst) ended with the sign-off command failing its electrical item on one pin: ``u_traversal._113535_/A``, 324.1 ps against the 320 ps slew limit at SS, after the changed routes. The third ECO step (flow/eco_hold.tcl, commit bfe120a) now mends slew on the extraction before it places delay cells. This trial ran that step, the finish stage, the views and the whole ``make signoff`` target of commit bfe120a on trial 10's databases (its ``eco.odb`` and everything before), in a copy of that build folder at twelve threads. It is not a clean-checkout run: the stages before the third step were not run again, their stamps were rewritten for the copy's new command lines so that the own checks' sub-makes would not start them again.

Slew repair
===========

Each net with a pin at 95% or more of its Liberty slew limit at some corner, read strictly from the tool's ``report_check_types -max_slew`` lines, gets one buffer at its driver that takes the loads more than 15 um away: BUFx2, BUFx4 or BUFx6f, the first that leaves no pin of the two nets within the margin and keeps the setup and hold through the driver above the step's floors (10 ps and 5 ps) or no worse than before. A clock net within the margin stops the step. The buffers are legalized with the delay cells, every other cell locked, and the touched nets are routed again with theirs.

::

    reports/eco_hold.txt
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
    routing
      router violations: 0 (eco_hold_drc.rpt)
      detailed route time: 1041 s
      trunk wires below M5 away from the net's pins: 0
    timing with extracted parasitics of the new routes
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS                1.4         0.00          26.9         0.0
      TT              162.7         0.00          22.9         0.0
      FF              218.0         0.00           6.0         0.0
    pins over their slew limit at some corner, extracted
      0
    pins at 95% of their slew limit or more, extracted
      0

Both nets are the same case: a scan flop (SDFHx1, whose only output is QN) drives its chain neighbour's scan input beside it and one gate about 100 um away. With the buffer the flop drives a short wire and the buffer the long one; the hold through the flop's output fell to 15 ps, since the flop now switches faster into its neighbour's scan input. The stage took 1,629 s (1,565 s in the release run).

``make signoff``
================

``make signoff`` (no ``--record``) on the trial build, with the own checks beside the sign-off command three at a time and the views' corner sessions side by side (commit bfe120a): every item passed.

::

    SIGNOFF PASS voxelizer: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... setup_slack_ns=0.003256 hold_slack_ns=0.00599 ... wire_length_um=6.2403e+05 power_mw=124.26
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    check-rules: RULES CHECK PASSED            (clock_layers: 12256 shapes, 0 off M5 to M7)
    check-clocks: CLOCK CHECK PASSED           (clk_core 64.0/285.9 ps SS, 46.8/219.9 TT, 43.6/189.9 FF;
                                                clk_fabric 26.6/260.5, 27.5/223.0, 29.6/206.8; skew/insertion)
    check-vt: VT CHECK PASSED                  (SLVT 5.2%)
    check-floorplan, check-abstract, scan-sim, four-state-sim, four-state-sim-netlist: PASSED
    every failure test rejected its faulty input, as it must
    make signoff: the sign-off command and every own check passed

The sign-off command took 2,133 s here against about 1,600 in the release run, since a clean-checkout run's detailed routing (twelve threads) shared the machine; the own checks ended within 12.5 minutes of their start, beside it, where one after another they had taken 25 minutes after it. The four views sessions ran side by side in 97 s, against 399 s one after another.

``signoff run signoff/voxelizer.toml --release`` on the same build, with a folder of its own and at the lowest scheduling priority beside the clean-checkout run, gave ``SIGNOFF PASS voxelizer: 28 passed`` with the same figures.

What this trial does not show
=============================

It ran the third step on trial 10's ``eco.odb``, which is what a clean run of the same flow gives only if every stage before it repeats exactly; the clean-checkout run of commit bfe120a decides that. The step's report line "nets whose wires were removed" reads 0 here, as in the release run: the database drops a net's wire when a pin joins or leaves it, so the touched nets had no wire left to remove when the line was counted; it is not a count of the nets routed again.
