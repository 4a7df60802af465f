=====================================================
Trial 12: routing sessions hold the wires in place
=====================================================

In the release run of release 1.1 (runs/route-10.rst) the trunk's twelve routing sessions took 4,974 s, although eight of the twelve groups hold four nets or fewer: a session that routed one net took 264 s, nearly all of it in the router's first iteration. In that iteration the router opens a worker on every part of the die where a net of its own runs, and every trunk net routed in an earlier session was still a net of the router's, with its wires in place; the trunk spans the die, so every session paid for a whole-die iteration. The last step of the ECO stage's first step, which routed two trunk nets again among every other wire, took 1,247 s for the same reason, and the call that routed every other net around the trunk could reroute a trunk net in place, which is what left the two nets for that step.

Change (commit ef5c2be, with d3480fb and b33d4fb after the trial)
==================================================================

Each routing call (flow/route_session.tcl) now holds the wires already in place (hold_wires and release_wires in flow/trunk_route.tcl). A net that keeps its wires leaves the router for the call: its wire is detached, its global routes are set aside and the net is made special without guides, as a net that waits for a later call already was. Its metal and cut shapes stand as obstructions near the routed nets' global routes (grown by two gcells) when nets are named, and everywhere when every other net is routed. The router's patches are not path shapes, so they are read from the wire's own entries. After the call the obstructions go and the wire and the global routes come back; since commit d3480fb the session checks each held wire's entries against a checksum taken when it was held, stops if the router gave a held net a wire, and gives the global routes back in their first order. ``make route-hold-selftest`` holds the routed database's 237 trunk nets (28,076 obstructions, 2,412 of them patches) and gets them back unchanged, and refuses two planted faults: a held net given a wire, and two held wires swapped.

The router stored pin access points in the database at each earlier call, and with held nets among their pins it crashed writing the new ones back (signal 11 in ``dbITerm::setAccessPoint`` from ``io::Writer::updateDbAccessPoints``, on the first try on the tenth pass's databases); each session therefore removes the old points first, and the router computes them again for the nets that it routes.

On the tenth pass's detailed-route database with every non-trunk wire removed, routing trunk group 10 (one net) alone took 5 s in the router with the other trunk nets held as 613 obstructions, against 264 s in the release run with them as nets, 0 router violations in both. With the session of commit d3480fb the held nets came back with the same wire entries and the same guides in the same order, compared net by net between the databases before and after the call; with commit ef5c2be's the guides came back in reverse order.

Run
===

Copy of the release run's build folder (commit bfe120a), with commit ef5c2be's flow in a checkout of its own at twelve threads: ``make views``, which found every stage up to global routing up to date (their inputs are unchanged) and ran detailed routing, the ECO stage's three steps, finish and the views again, then the sign-off command on the build with a folder of its own. It is not a clean-checkout run. The first 26 minutes shared the machine with the sign-off command's run under the release bars on the release build (load about 26 on 15 cores), which slowed trunk group 0 (741 s here against 482 s in the release run, with the same input and no held wire).

Detailed routing
================

::

    reports/detail_route.txt (trial 12; release run of 1.1 in brackets)
      group 0: 86 nets, 741 s   [482 s]      group 6: 2 nets, 25 s    [328 s]
      group 1: 57 nets, 277 s   [430 s]      group 7: 2 nets, 29 s    [541 s]
      group 2: 39 nets, 192 s   [533 s]      group 8: 4 nets, 42 s    [557 s]
      group 3: 27 nets, 113 s   [388 s]      group 9: 3 nets, 30 s    [271 s]
      group 4: 11 nets, 53 s    [363 s]      group 10: 1 nets, 21 s   [264 s]
      group 5: 3 nets, 36 s     [283 s]      group 11: 2 nets, 35 s   [449 s]
      trunk time: 1695 s [4974 s], router violations over the groups: 0 [0]
      project rule check on the trunk alone: 0 clock shapes off M5 to M7 [0]
      router violations: 0 (detail_route_drc.rpt) [0]
      detailed route time: 4358 s, of which 2601 s for the other nets [7048 s, 2017 s]
      project rule check: 0 clock shapes off M5 to M7 on 0 nets [3 on 1 net]
      timing with extracted parasitics: setup SS -25.2 ps [-12.1], hold FF +4.5 ps [+3.7]
      stage time 4857 s [7447 s]

The call that routes every other net took 584 s more: with the trunk held it cannot move a trunk wire out of a signal net's way, and it needed more repair (3,473 violations after its second iteration against 2,135, and a seventh iteration) before it ended clean. It rerouted no trunk net, where in the release run it had left three shapes off M5 to M7 on one.

ECO stage, first step
=====================

::

    reports/eco_route.txt (trial 12; release run of 1.1 in brackets)
      cells added or resized: 6906 [6905]
      timing after repair and legalization: setup SS +15.2 ps [+15.7], hold FF +20.0 ps [+20.0]
      routing (repairs 762 s [575 s])
      every other net around the trunk: 2928 s, router violations 0 [2601 s, 0]
      project rule check after the route: 0 clock shapes off M5 to M7 on 0 nets [5 on 2 nets]
      nets ripped up and routed alone (0 s) [1265 s, two nets]
      project rule check at the end of the step: 0 clock shapes off M5 to M7 [0]
      wire shapes on M6 and M7: 24303, on a reserved track: 0 [21228, 0]
      timing with extracted parasitics of the new routes: setup SS -14.0 ps [-10.5], hold FF -5.2 ps [-6.0]
      stage time 4389 s [4989 s]

With the trunk held, the reroute of every other net left the trunk's 12,282 shapes as the detailed-routing stage had routed them (the rule check's shape count is the same after both), so the step's last part, which routes alone any trunk net still off M5 to M7, had nothing to do; in the release run it took 1,265 s for two nets that the reroute had moved. The reroute itself took 327 s more, as in the detailed-routing stage. The repairs took 187 s more for about the same number of changed cells; nothing else ran on the machine then, and the cause was not looked into.

The step's last part did not run here, so its path (nets routed again among every other wire, with every other wire held) was tried on its own on this trial's ``eco_route.odb`` with the head of main's route_session.tcl, four threads, for the two nets that it routed in the release run: 101,569 nets held, 25,209 of their shapes as obstructions near the two nets, 61 s in the router and 209 s for the whole session, 0 router violations (1,247 s at twelve threads in the release run, with the wires as nets).

Stage time
==========

Detailed routing and the ECO stage's first step took 4,857 s and 4,389 s here, 9,246 s together: 2,369 s (39 minutes) more than in release 1.0's release run (2,975 s and 3,902 s, commit c23dd33, runs/route-9.rst), where the trunk was routed with every other net, and 3,190 s (53 minutes) less than in release 1.1's (7,447 s and 4,989 s). Trunk groups 0 to 4 ran beside the sign-off command's run under the release bars on the release build; group 0, the only one with the same input as in the release run (no wire yet in place), took 259 s more there. The aim of about an hour of added routing at twelve threads is met in this trial; a clean-checkout run of the flow has not been made.

Second and third ECO steps
==========================

The Vt swaps of the second step took setup at SS from -14.0 to +1.5 ps (reports/eco.txt; 1,090 s). The third step (1,612 s) found six pins at 95% of their slew limit or more and buffered four nets (BUFx2 at the driver; the worst pin was ``u_traversal._79216_/A``, 331.4 ps against 320 ps at SS), then put seven HB1xp67 delay cells at the stack banks' and the job table's write-data pins, which took hold at FF from -5.2 to +6.9 ps with setup at SS unchanged at +1.5 ps; 0 router violations, 0 pins within 5% of their slew limit after the reroute. The step's report line "nets whose wires were removed" reads 0 here as in the release run, since this trial ran commit ef5c2be's step, before commit f300680 changed that line.

``make route-hold-selftest`` of commit aaddaa0 on this trial's ``detail_route.odb``: 237 trunk nets held as 28,091 obstructions (2,395 patches) and given back unchanged; both planted faults refused.

Finish, views and make signoff
==============================

Finish took 641 s and the views 172 s (their four corner and mode sessions side by side). The trial's ``make views`` ran from 02:02:25 to 05:36:55 on 27 December, 12,870 s. ``make signoff`` (commit ef5c2be's target, without ``--record``) then ran on the same build from 05:37 to 06:08:44, 1,901 s, and passed as a whole:

::

    build/signoff/run.log (trial 12)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 757 s
    PASS  slack        36 of 36 items passed, 764 s
    PASS  drc          3 of 3 items passed, 1158 s
            note: the deck ran on 72 of the die's 360 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 728 s
    PASS  ir           2 of 2 items passed, 1496 s
    PASS  clocks       16 of 16 items passed, 1748 s
    PASS  routing      5 of 5 items passed, 1876 s
    figures: ... cell_area_um2=13343 wire_length_um=6.2623e+05 power_mw=124.26 period_ns=0.909 setup_slack_ns=0.002104 hold_slack_ns=0.006939 ...
    SIGNOFF PASS voxelizer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    make signoff: the sign-off command and every own check passed

    build/flow/reports/final_rules.txt (make check-rules)
    PASS clock_layers: 237 nets above the leaf level, 0 without wire, 12282 shapes, 0 off M5 to M7, 7786 more below M5 within 0.500 um of a pin's cell
    PASS reserved_tracks: 24276 signal and clock shapes on M6 and M7 examined, 0 on or within spacing of a reserved track

    make check-clocks (insertion and skew, ps)
    clk_core   SS 287.6 / 62.7   TT 222.3 / 46.4   FF 191.1 / 41.8
    clk_fabric SS 249.4 / 21.2   TT 213.0 / 22.6   FF 197.2 / 24.7

The remaining lines of the command (design, size, structure, placement, bench, grid, crossings, equiv, mutants, coverage, gatesim, macros, parasitics, corners, power, rtl, exceptions, constrained, sdc, goals, record) passed as in the release run. Setup at SS is +2.1 ps (release 1.1: +3.3) and hold at FF +6.9 ps (+6.0). The sign-off command's DRC item passed on the GDS in which every trunk group after the first and every other net were routed against held wires standing as obstructions; its deck ran on a sample of 72 of the die's 360 windows, as in every run.

Outcome
=======

Holding the wires in place took the trunk's routing from 4,974 s to 1,695 s and the ECO stage's last step from 1,265 s to nothing, and the router moved no trunk wire after the trunk's own sessions; detailed routing and the ECO stage's first step together came to 39 minutes more than in release 1.0's run, within the hour aimed at. The changed flow passed ``make signoff`` as a whole on this build. It has not had a clean-checkout run; that run is the next release's.
