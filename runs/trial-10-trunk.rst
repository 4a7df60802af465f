=================================================
Trial 10: the clock trunk routed first, by groups
=================================================

The flow's detailed-routing and ECO stages were changed to route the clock trunk before every other net (flow/trunk_route.tcl, flow/route_session.tcl, flow/detail_route.tcl, flow/eco_repair.tcl, flow/eco_route.tcl). This trial runs the changed stages on the release run's databases (ninth pass, commit c23dd33, runs/route-9.rst), whose stages up to global routing are those of the changed flow, since the change begins at detailed routing. It ran in a copy of that build folder at twelve threads, with ``make`` from detailed routing on. It is not a clean-checkout run.

Detailed-routing stage
======================

The stage plans the groups on the globally routed database: two trunk nets conflict when a pin window (0.25 um around a pin) of one overlaps a guide box of the other on any layer, or a window of the other, and a greedy colouring puts conflicting nets in different groups. Each group is routed alone in a session of its own, with every net that has no wire held back, every wire already in place kept, and M2 to M4 obstructed over the group's global routes (grown by one gcell) except at its own windows and around the wires in place. Then every other net is routed around the trunk in a fresh session.

::

    trunk nets 237, 682 conflicting pairs, 12 groups
    group    0    1    2    3    4    5    6    7    8    9   10   11
    nets    86   57   39   27   11    3    2    2    4    3    1    2
    time s 396  348  366  341  368  406  381  364  404  197  229  368     4,168 s in all
    router violations 0 in every group

    project rule check (flow/check/rules.tcl) on the trunk alone:
    PASS clock_layers: 237 nets above the leaf level, 0 without wire, 12270 shapes, 0 off M5 to M7,
         7786 more below M5 within 0.500 um of a pin's cell

Every other net was then routed around the trunk in a fresh session: 94,558 nets, 0 router violations after 2,297 s (the release run's stage routed every net in 2,975 s, of which about 2,800 s in the router). The project rule check then found 3 clock shapes off M5 to M7, all on one net: the session had rerouted a short stretch of ``clknet_6_29__leaf_clk_core_regs`` while repairing its neighbours, with an M4 jog of 0.17 um between two VIA45 cuts at (98.2, 95.8). The router keeps a wire in place only as long as no violation involves it; the ECO stage's last step is there for such a net. Extracted timing after the stage: setup -12.1 ps at SS (-29.0 in the release run), +161.5 at TT, +216.9 at FF; hold +18.7, +9.1 and +3.7 ps, which the ECO stage repairs as before.

::

    reports/detail_route.txt
      trunk time: 4228 s, router violations over the groups: 0
      project rule check on the trunk alone: 0 clock shapes off M5 to M7 on 0 nets
      router violations: 0 (detail_route_drc.rpt)
      detailed route time: 6564 s, of which 2297 s for the other nets
      project rule check: 3 clock shapes off M5 to M7 on 1 nets (clknet_6_29__leaf_clk_core_regs)
      wire shapes on M6 and M7: 19203, on a reserved track: 0
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS              -12.1        -0.03          18.7         0.0
      TT              161.5         0.00           9.1         0.0
      FF              216.9         0.00           3.7         0.0

The stage did not end by itself in this trial. The session that routed every other net wrote its database and then stopped on a Tcl error, because its script file had been replaced in the trial's folder while the session was still reading it (OpenROAD reads a script as it runs it); the new file differed only in taking the pin windows from an existing procedure. The stage's last part (reading the routed database, the rule checks, extraction and the report) was then run on that database by a copy of the stage script without the routing calls, in 329 s, with the calls' figures taken from their logs. The stage's own time in a run that ends by itself is therefore about 6,900 s, against 2,975 s in the release run: the trunk's groups add about 70 minutes.

Every group takes five to seven minutes whatever its size: the router's first two iterations visit every part of the die where a wire is in place, and from the second group on the trunk's earlier wires reach across the die. Clearing the guides of the wires in place did not shorten a trial session (group 11 again, three threads, the first iteration no faster); holding them as special nets made the router ignore their wires altogether (its fixed-shape counts did not change), so that is not safe without obstructions in their place. The trunk's 69 minutes are therefore the added time of the stage, over the hour that the change was meant to take.

The first run of this trial was stopped in group 1: the router reported 41 spacing violations between the second group's obstructions and patches of the first group's wires (min-area rectangles that the database's path iterator does not return). Holes are now grown 90 nm further along the layer's direction, where the patches lie.

ECO stage, first step
=====================

The repairs ran in their own session (flow/eco_repair.tcl, 460 s) and, as in the release run, added or resized 6,905 cells and gave no register a new leaf buffer; no trunk net's pins changed, so every trunk wire stayed in place and 87,804 other nets lost their wires. Every other net was routed around the trunk in a fresh session, and the last step then routed alone the trunk nets that the project rule check still found off M5 to M7 (reports/eco_route.txt):

::

    every other net around the trunk: 2335 s, router violations 0 (eco_route_drc.rpt)
    project rule check after the route: 5 clock shapes off M5 to M7 on 2 nets
      (clknet_6_29__leaf_clk_core_regs, u_job_setup.g_result\[23\].result_clk)
    nets ripped up and routed alone (1053 s):
    2 trunk nets, 0 pairs whose windows or global routes meet, 1 groups
    group 0: 2 nets, 1029 s, router violations 0
    project rule check at the end of the step: 0 clock shapes off M5 to M7 on 0 nets ()
    wire shapes on M6 and M7: 21228, on a reserved track: 0
    corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
    SS              -10.5        -0.03          26.9         0.0
    TT              162.7         0.00          19.6         0.0
    FF              218.0         0.00          -6.0       -16.6
    run time 4294 s

The first of the two nets carried the jog that the detailed-routing stage had left; the second, ``u_job_setup.g_result[23].result_clk``, had a 1.9 um run on M4 that the second session's router made while repairing around it. The mend session's first iteration reported 176 violations, which the router cleared by its fourth. The step took 4,295 s against 3,902 s in the release run. Setup at SS is 6.4 ps worse than the release run's after this step (-4.1 there) and hold at FF 2.8 ps worse (-3.2 there); the second and third steps repair both.

ECO stage, second and third steps
=================================

The second step (Vt swaps, flow/eco.tcl) swapped 9 cells and brought setup at SS to +1.4 ps (+0.6 in the release run); the first step's wires stand. The third (flow/eco_hold.tcl) put eight HB1xp67 delay cells 2.4 to 3.9 um from their pins, six of them at stack-bank write-data pins as in the release run, one at a job-table pin and one at bank 0, and routed only the touched nets, with 0 router violations; none of them is a trunk net, which the step now checks. The trunk's wires are those of the first step to the end: no trunk shape below M5 away from the pins in either step's report.

::

    reports/eco.txt, reports/eco_hold.txt       setup_wns_ps  hold_wns_ps
      after the first step, extracted   SS       -10.5          26.9
                                        FF       218.0          -6.0
      after the Vt swaps                SS         1.4          26.9
      after the delay cells             SS         1.4          26.9
                                        TT       162.7          24.0
                                        FF       218.0           6.0
      pins over their slew limit at some corner, extracted: 1

The one pin over its limit is ``u_traversal._113535_/A`` at SS, 324.1 ps against 320: the inverted output of the scan flop ``u_traversal.stage_key[0][140]`` drives an inverter 101 um away on the same row, 22.6 fF of wire, and the changed routes put it 4.1 ps over where the release run's routes had left it under. No step of the ECO stage repairs slew on the extracted wires after the first step's reroute; the first step repairs it on estimates with a 15% margin. This is open: the sign-off command's electrical item judges it (below).

Finish stage
============

The finish stage stopped the first time in this trial: KLayout's DEF reader, which writes the GDS, reads every LEF file beside final.def, and the trial's folder, copied from the release run after its checks, held the abstract failure test's faulty copies (abstract_bloated.lef, abstract_wide.lef), so it met a second ``voxelizer`` macro. A clean-checkout run writes those copies only after the finish stage, but a rerun of the stage after the checks would stop the same way, so the failure test now writes them to build/flow/selftest. The copies were moved out and the stage ran again.

Project checks on the final database
====================================

``make check-rules`` on the trial's final.odb passes every item (runs/trial-10-rules.txt), the first routed database of the project to do so:

::

    PASS clock_layers: 237 nets above the leaf level, 0 without wire, 12256 shapes, 0 off M5 to M7,
         7785 more below M5 within 0.500 um of a pin's cell
    PASS padding: 16647 padded cells, 0 sides with another cell closer than one site (0.054 um)
    PASS routed: 101599 signal and clock nets carry wires, 0 with two or more pins carry none
    PASS reserved_tracks: 21237 signal and clock shapes on M6 and M7 examined, 0 on or within spacing of a reserved track
    PASS reserved_tracks_power: 16612 grid shapes on M6 and M7 examined, 0 on or within spacing of a reserved track

Its failure test (``make check-rules-selftest``) still rejects each planted offender under its own rule, the clock net's M3 wire among them. ``make check-clocks`` passes at every corner:

::

    insertion / skew (ps)     SS             TT             FF
    clk_core               285.9 / 64.0   219.9 / 46.8   189.9 / 43.6
    clk_fabric             260.5 / 26.5   223.0 / 27.5   206.8 / 29.6
    release run            287.8 / 64.4 and 256.7 / 28.3 at SS

Sign-off command
================

``signoff run signoff/voxelizer.toml -D flow=build/flow --out <own folder>`` on the trial's build, started after the views (logs kept outside the repository):

::

    FAIL  electrical   11 of 13 items passed, 638 s
            fail slew/func/SS: 1 pins over; worst u_traversal._113535_/A 0.324 ns (at most 0.32)
            fail slew/shift/SS: 1 pins over; worst u_traversal._113535_/A 0.324 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 643 s
    PASS  drc          3 of 3 items passed, 906 s
    PASS  lvs          7 of 7 items passed, 504 s
    figures: ... wire_length_um=6.2403e+05 power_mw=124.26 period_ns=0.909 setup_slack_ns=0.003243 hold_slack_ns=0.00599 ...
    SIGNOFF FAIL voxelizer (not signed off): 27 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every check but the electrical one passes: setup +3.2 ps and hold +6.0 ps over both modes and every corner, DRC, LVS, IR, clocks, routing and the rest. The electrical check fails on the one pin that the flow's own extraction had already shown over its limit (ECO stage, second and third steps, above). The other own checks pass on the final database: ``check-vt``, ``check-abstract`` and the failure tests of the rules, clocks, Vt and abstract checks. The floorplan, scan shift and four-state checks were not run in this trial, since nothing before detailed routing changed.

Outcome
=======

The changed routing closes the clock-layer rule on the release run's databases: 0 shapes off M5 to M7 on the final database, with the trunk kept from its own sessions through the ECO stage and two nets mended by the last step. It costs about 70 minutes in the detailed-routing stage and 7 in the ECO stage at twelve threads. Its different routes leave one data pin 4.1 ps over the slew limit at SS, which no step after the reroute repairs, so the trial does not pass sign-off. Before a clean-checkout run of the changed flow, the ECO stage needs a slew repair on the extracted wires, in the manner of its third step: a buffer or a stronger driver for each pin over the limit, legalized beside the net, and only the touched nets routed again.

Weaknesses found on the way
===========================

- The router keeps a wire in place only while no violation involves it: the sessions that route every other net rerouted stretches of two trunk nets (3 and 5 shapes off M5 to M7), so the flow relies on the ECO stage's last step to mend them. Each mend session reads the full design and costs about 17 minutes at twelve threads.
- The stage reports' own layer check (``wire_shapes`` in flow/route_checks.tcl) places a via's boxes around the centre of the via's bounding box, which is off by up to a few tens of nm for vias whose enclosures differ; flow/trunk_route.tcl places them at the via's origin. The project rule check (flow/check/rules.tcl) places them at the origin too and is not affected.
