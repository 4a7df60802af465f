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

Every group takes five to seven minutes whatever its size: the router's first two iterations visit every part of the die where a wire is in place, and from the second group on the trunk's earlier wires reach across the die. Clearing the guides of the wires in place did not shorten a trial session (group 11 again, three threads, the first iteration no faster); holding them as special nets made the router ignore their wires altogether (its fixed-shape counts did not change), so that is not safe without obstructions in their place. The trunk's 69 minutes are therefore the added time of the stage, over the hour that the change was meant to take.

The first run of this trial was stopped in group 1: the router reported 41 spacing violations between the second group's obstructions and patches of the first group's wires (min-area rectangles that the database's path iterator does not return). Holes are now grown 90 nm further along the layer's direction, where the patches lie.
