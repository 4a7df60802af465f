==========================================
Clock layers, second to seventh attempts
==========================================

The rule is that every clock net above the leaf level routes on M5 to M7. The fourth and fifth routed passes left 92 and 124 clock shapes off those layers, beyond the project rule check's pin-access reach of 0.5 um from a cell of the same net. The first attempt, three sites of placement padding beside each tree cell (fifth pass), did not reduce them. The second attempt asks whether the shapes come from competition with the signal wires: the clock nets of the sixth pass's globally routed database (commit 8c7083e) were routed alone, with every other net held back as special and its guides cleared, by the script runs/clock-layers-2.tcl at three threads.

Result
======

The router ended with no violation after 1,567 s. The detailed-routing stage's own layer check (shapes below M5 farther than one gcell, 0.57 um, from a pin of the net) then counted:

::

    clock nets routed alone       138 shapes on 59 nets; 20 nets with no wire on M5 to M7 (26 shapes),
                                  39 nets that reach M5 to M7 (112 shapes)
    sixth pass, all nets routed   134 shapes on 63 nets; 20 nets with no wire on M5 to M7 (30 shapes),
                                  43 nets that reach M5 to M7 (104 shapes)

The count does not fall when the signal wires are absent, so the shapes do not come from congestion. Reading the wires of three of the nets shows two causes:

- Local nets. A tree buffer that drives clock gates one or two um away (for example ``clknet_leaf_7_clk_core``, a leaf buffer of the first-level tree driving four clock gates of the egress unit, and ``u_job_setup.rotation_clk``, a clock gate driving the buffer beside it) gets no global route above its pins, and the detailed router joins the pins on M2 and M3 with runs of about 1.2 um. Such a run lies within reach of neither cell.
- Track changes. Nets that do run on M5 change M5 tracks by 0.1 to 0.2 um through short M4 jogs (for example ``clknet_leaf_0_clk_core`` at (55.3, 129.6) and (55.3, 130.6)), one to two um from the nearest pin, where M6 would serve as well.

Neither is pin access, and the reach of the check stays at 0.5 um.

Third attempt: M2 to M4 obstructed around the trunk
===================================================

The third attempt gives the router no choice. The script runs/clock-layers-3.tcl routes the nets above the leaf level alone, as above, but first covers M2, M3 and M4 over the whole die with obstructions, except a window around each pin of those nets, so that the router can only drop a via stack at a pin and must run on M5 to M7 between pins. It then takes the obstructions away, reads the global routes of every net back, and routes every other net around the trunk's wires (second phase). Same database, three threads:

::

    window around each pin   obstructions   first phase (trunk alone)
    0.25 um                  21,297         0 violations after 1,876 s; 46 shapes beyond reach
    0.10 um                  17,892         544 violations after eight iterations (45 min), stopped

With windows of 0.25 um the count fell from 138 to 46. What remains is again local: clock gates and buffers so close that their windows touch, so that an M2 run between them stays inside the union of the windows (``clknet_leaf_7_clk_core``, the egress unit's clock gates), and short M4 jogs inside a window. Windows of 0.1 um left the via stacks too little room and did not converge. The second phase, which shows whether the router keeps the trunk's wires when it routes the signals, was started with 0.25 um windows at three threads and stopped at once: the router refused the global routes read back from the guide file (DRT-0218, a guide not connected to its net), so that phase was not judged. The class stays open in signoff/pending. The next step is to keep the signal nets' guides in the database instead of clearing and reading them back, by routing the trunk in a copy of the database and copying its wires into the original before its detailed routing.

Fourth attempt: signals routed around the trunk
================================================

The fourth attempt completes the third. The script runs/clock-layers-4.tcl takes the third attempt's first-phase database (0.25 um windows, trunk routed, obstructions removed) and copies every other net's global routes into it from the globally routed database that the first phase started from, guide by guide in the database instead of through a guide file, then routes every other net with the trunk's wires in place. Three threads:

::

    copied 819,741 guides of 93,768 nets
    phase 2 route took 8,701 s, violations 0

The router kept the trunk's wires exactly. The third attempt's count of 46 is the detailed-routing stage's own check, which measures from the pins with a reach of one gcell; the project rule check measures from the cells with a reach of 0.5 um and counts 22 on the same database. The project rule check (flow/check/rules.tcl) gives the same 22 shapes on the first-phase and on the second-phase database, and reserved tracks, padding and routing pass on the second:

::

    sixth pass database, 0.25 um windows     shapes off M5 to M7   router violations
    first phase (trunk alone)                22                     0
    second phase (every net)                 22                     0, 94,005 nets routed

The 22 shapes lie on nine nets, seven of them in the egress and ingress units' clusters of clock gates near the west edge (for example ``clknet_0_u_egress.g_info[4].info_clk``, an M4 jog of 0.12 um between two VIA45 cuts). A script that compares each shape with the windows shows every one inside or across a window that was opened for another trunk net's pin (the jog above lies in the windows of ``clknet_0_u_egress.g_info[0].info_clk`` and ``[2]``). The obstructions are shared by every trunk net, so a net can drop into a neighbour's window and jog there, or cross between its own pins through a neighbour's window. The two-phase route is therefore sound, and the remaining shapes need windows that only their own net can use.

Fifth attempt: windows of each net's own (not completed)
=========================================================

The script runs/clock-layers-5.tcl routes the trunk alone in groups, with only the group's own windows open in M2 to M4, so that no net can use a neighbour's window. Two trunk nets go to different groups when any of their windows lie within 2 um of each other. Same database, three threads:

::

    trunk nets 237, groups 20 (54, 50, 43, 30, 18, 8, 6, 4, 4 nets, then eleven groups of 2 or 1)
    group 0: 5,103 obstructions, route took 1,128 s, violations 0
    group 1: DRT-0218 (guide not connected to design) on 8 nets whose guides had been copied back

The run was stopped there, and nothing of it is judged. The router reads guides correctly on its first call in a session (group 0 here, the fourth attempt's second phase) and refused them on the second call in the same session both here and in the third attempt's second phase, so the likely cause is the second call rather than the guides. Not confirmed. The root nets of the tree reach most of the die, so a 2 um separation yields 20 groups, and at about 19 minutes a group at three threads the attempt would take hours.

The class stays open in signoff/pending with the fourth attempt's figure: 22 shapes on nine nets, all in or across a window of another net, on the sixth pass's database. The flow itself is unchanged, and its release run still gives 92 (the flow routes every net at once and its ECO stage routes every wire again). What the record supports for the next change to the flow is: the detailed-routing stage routes the trunk first with the windows and then every other net in a fresh session, the ECO stage's full reroute keeps the trunk's wires, and the windows become each net's own through a few groups by a closer separation, each group in its own session.

Sixth attempt: the second call in one session
==============================================

The fifth attempt left open whether the router refused the copied guides because it was called a second time in one session. The script runs/clock-layers-6.tcl answers it on the release run's globally routed database (ninth pass, commit c23dd33) with the two smallest groups that the flow's grouping (flow/trunk_route.tcl) makes there: ``u_egress.g_info[10].info_clk`` alone, then ``u_egress.g_info[9].info_clk`` and ``u_egress.g_info[7].info_clk``. Both calls run in one session, each with M2 to M4 obstructed over the die except the group's own 0.25 um pin windows, and every net outside the group held as a special net without guides, as in the fifth attempt. The same two groups were then routed by the flow's session script (flow/route_session.tcl), one session each, the second reading the first one's database. Four threads:

::

    one session, call 1 (1 net)            routed in 29 s, 0 violations
    one session, call 2 (2 nets)           stopped after 4 s: DRT-0218 on u_egress.g_info[7].info_clk,
                                           after DRT-0215 (pin not covered by guide) on its buffer's input
    own session, group of 1 net            routed in 25 s, 0 violations
    own session, group of 2 nets           guides accepted, no DRT-0218; 3 violations after 443 s

So the cause is confirmed: the same guides, copied the same way, are refused on a second call in one session and accepted in a session of its own. The flow therefore runs every routing call in a session of its own.

The three violations of the last session were shorts on M2 to M4 between the obstructions and the wire that the first session had routed: the obstructions covered the whole die outside the second group's windows, so they stood over the first net's via stack. The session script now obstructs only over the routed nets' global routes, grown by one gcell, and cuts a hole around every wire already in place on M2 to M4. Holes grown by 50 nm left 9 spacing violations against the obstructions (the kit asks 72 nm between a wide shape and a wire on those layers); grown by 100 nm, the second group routed in 28 s with no violation. A hole of 100 nm leaves no room for another wire beside the one in place (24 nm of spacing, 24 nm of width and 72 nm to the obstruction need 120 nm).

Seventh entry: how few groups the conflict rule allows
=======================================================

Each group costs a routing session of five to seven minutes at twelve threads whatever its size, since the router's first iterations visit the whole die (runs/trial-10-trunk.rst), so the number of groups sets the trunk's routing time. runs/clock-layers-7.tcl writes the conflict graph that the flow's grouping builds (flow/trunk_route.tcl, its own procedure up to the colouring) on the release run's globally routed database, which the clean-checkout run of commit bfe120a reproduced byte for byte; runs/clock-layers-7.py colours it and searches a largest clique, in which every net conflicts with every other and so needs a group of its own. One thread, about two minutes:

::

    trunk nets 237, conflicting pairs 682, most conflicts of one net 32
    groups, largest degree first (the flow's colouring): 12
    groups, DSatur: 12
    largest clique: 11 nets, so at least 11 groups
      clknet_0_u_egress.g_info\[0\].info_clk ... clknet_0_u_egress.g_info\[9\].info_clk (7 nets)
      clknet_leaf_7_clk_core, clknet_leaf_8_clk_core, delaynet_10_clk_core, u_egress.g_info\[10\].info_clk

The clique lies in the egress, where the record buffer's gated clocks, their tree roots and the clock leaves that feed their gates stand within a few microns of each other. Under this conflict rule no grouping needs fewer than 11 sessions, so the flow's 12 is within one session (about six minutes) of the least. A shorter trunk time would need another rule, for example windows that may overlap another net's global route where its own wire cannot reach them, or fewer router iterations over the die in each session; neither has been tried.
