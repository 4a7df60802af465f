==============================================
ECO stage in two steps on the fourth pass
==============================================

The fourth pass (runs/route-4.rst) left setup at -31.6 ps at SS, 216 slew pins at SS, VDD drop 3.57% and a
clock slew of 77.2 ps at TT on the fabric reset synchronizer, with an ECO stage that could only make Vt swaps,
because a repair with new cells had left the incremental detailed route at 70 violations. This record covers
the new ECO stage, run on the fourth pass's detailed-routing database (frozen RTL 4e46df5; stages through
detailed routing of commit b1f785c, unchanged), at twelve threads. The first step is flow/eco_route.tcl
(make eco_route), the second flow/eco.tcl with flow/eco_swaps.tcl (make eco). Figures below come from the
stage reports of commit 65d218e; the sign-off run follows at the end.

Grid trial: one more VDD strap at the north edge
================================================

Sign-off's worst VDD node was a clk_fabric leaf buffer at (4.0, 147.7) um. Of 583,865 VDD nodes, the 450
over 3% all lay in x 1.1 to 8.0 um, y 142.8 to 148.8 um, and every node over 2.5% west of x 10 um and north
of y 130 um; most of the block stayed under 1%. The grid's VDD M8 straps repeat every 10.24 um, and the last
one (138.844 to 139.844 um) ends 9.2 um below the core's north edge at 149.04 um, while the last VSS strap
ends 4.1 um below it. The rows above it, in the 9 um strip west of the descriptor-queue macro, drew through
two M5 straps from that last strap.

Two sign-off runs of the IR check alone (``signoff run --only ir`` with its own ``--out``, on a copy of the
fourth pass's final database) tested one more VDD M8 strap on the same M6 period:

::

    built by pdngen (grid script with one strap added), centre 147.664 um
      drop/VDD: 2.0041 % (at most 3), 14 mV at clkbuf_leaf_4_clk_fabric (3.996, 126.09)
      drop/VSS: 2.6054 % (at most 3), 18.2 mV at u_traversal.u_frame_stack.g_bank[1].u_ram.u_macro
    built by the ECO step's procedure (stacks of the strap below repeated), centre 147.984 um
      drop/VDD: 2.0096 % (at most 3), 14.1 mV at clkbuf_leaf_6_clk_fabric (3.996, 135.27)
      drop/VSS: 2.6054 % (at most 3), 18.2 mV at the same macro

The first ECO step therefore adds this strap (flow/eco_route.tcl, proc north_vdd_strap): the highest centre
on the M6 period whose strap stays half a micron inside the core, with the VIA56, VIA67 and VIA78 stacks of
the strap below repeated wherever a VDD M5 strap covers the new one (125 stacks) and the M8 to M9 arrays at
the 12 VDD M9 straps. It does nothing where the last strap already lies that near the edge. The grid stage
(flow/pdn.tcl) does not build it yet, so a new pass from the floorplan gets it from the ECO stage.

First step: leaf buffers, repair, reroute
=========================================

Trial with the far flops moved
------------------------------

The first run of the step moved each register whose clock pin slew at TT exceeded 55 ps to its leaf buffer,
with the gate that drives its data pin alone. It also named the descriptor queue's macro, whose clock pin
was over 55 ps, and stopped on moving it (ODB-0359, a LOCKED instance); macros are now left out. The next run
was stopped in its report section after the router had ended with no violation, because its script had been
edited while it ran. A timing session on its saved database and extraction read:

::

    SS   setup -192.0 ps   TNS -2.77 ns   hold +21.6 ps
    TT   setup  -18.4 ps                  hold +13.9 ps
    FF   setup  +64.8 ps                  hold  +5.8 ps
    pins over their slew limit: 105, worst u_map._1975_/A 550.9 ps at SS

The fabric reset synchronizer, moved 103 um west to its leaf, now drove the clear nets of both pass-through
columns from the west edge: u_sync_fabric.reset to u_map.map_out[248], -192.0 ps at SS, with 151.8 ps in the
flop's own output and four wire buffers on the way back east. Moving registers was dropped.

New leaf buffers
----------------

The step now gives each group of far registers (same leaf, within 20 um) a new leaf buffer of its old leaf's
cell, placed at the group's centre and fed by the old leaf's own input net. It found four registers
(reports/eco_route.txt):

::

    clkbuf_eco_0_clknet_6_31__leaf_clk_core_regs (BUFx12f_ASAP7_75t_SL), in place of clkbuf_leaf_84_clk_core_regs
      for u_desc_queue.tail_q[2] (56.3 ps), u_desc_queue.tail_q[4] (56.4 ps)
    clkbuf_eco_1_clknet_1_0_0_clk_fabric (BUFx12f_ASAP7_75t_SL), in place of clkbuf_leaf_21_clk_fabric
      for u_sync_fabric.reset (77.2 ps), u_sync_fabric.reset_meta (77.2 ps)

Repair, legalization and routing
--------------------------------

With the incremental global route open, repair_design (slew margin 15%, capacitance margin 10%) found 215
slew violations and inserted 343 buffers on 202 nets, setup repair (margin 15 ps, 400 iterations) resized 330
cells, split 7 loads and swapped pins on 142 cells, and hold repair inserted 70 buffers at a 10 ps margin: 764
cells added or resized. Only those were legalized, every other cell locked; the largest move was 26.8 um.
The step then removed the wires of all 95,683 signal and clock nets and routed them again from the global
routes, as the detailed-routing stage does. The router took 2,737 s and ended with no violation:

::

    router violations: 0 (eco_route_drc.rpt)
    trunk wires below M5 away from the net's pins: 150
    wire shapes on M6 and M7: 26318, on a reserved track: 0

    timing before the fixes, extracted
      SS              -76.3        -1.67          21.9         0.0
    timing after repair (estimated parasitics for changed nets)
      SS               10.9         0.00          21.9         0.0
      FF              147.7         0.00          10.0         0.0
    timing with extracted parasitics of the new routes
      SS              -34.3        -0.87          23.5         0.0
      TT              114.0         0.00          12.1         0.0
      FF              148.0         0.00           6.2         0.0

The step took 3,727 s. The repair's +10.9 ps became -34.3 ps once the new routes were extracted: the
changed nets had been judged on placement estimates, and the scheduler's slot tickets are again the worst
endpoints.

Second step: Vt swaps and leaf flavours
=======================================

The resizer's Vt swaps (383 cells) found nothing more on the worst path: -34.3 to -33.5 ps at SS, TNS -0.87
to -0.40 ns. Its first run showed the fabric synchronizer's new leaf clocking its flops 52.6 ps before the
clock's mean at SS, beyond the 50 ps that sign-off allows a register on a port path (reset_meta captures
rst_fabric_n), since the new leaf hangs on the branch net nearer its driver than the west-edge leaves. Each
new leaf now takes the Vt flavour (of those in the database) that puts its registers nearest the clock's mean
at every corner (reports/eco.txt):

::

    clkbuf_eco_0_clknet_6_31__leaf_clk_core_regs: flavour SL, worst offset 31.0 ps (SL 31.0, L 37.5 ps at SS)
    clkbuf_eco_1_clknet_1_0_0_clk_fabric: flavour L, worst offset 49.7 ps (L -45.7, SL -52.6 ps at SS)

    timing after the Vt swaps, extracted
      SS              -33.5        -0.40          23.5         0.0
      TT              115.2         0.00          12.1         0.0
      FF              148.0         0.00           6.2         0.0
    slew, extracted
      pins over their slew limit at some corner: 99
      worst register clock pin slew at TT: 60.6 ps at u_traversal.u_job_table.u_ram_lo.u_macro/clk; 1 pins over 60 ps
    clock arrival (ps)
      clk_core   SS         201.2     275.2      74.0     244.2         -38.1        0
      clk_fabric SS         149.0     219.8      70.8     194.7         -45.8        0
      clk_fabric FF         108.0     183.3      75.2     157.7         -49.7        0

The fabric synchronizer's offset at FF, 49.7 ps against 50, has 0.3 ps of room.

Sign-off and own checks
=======================

Finish placed 481,657 fillers (552 s) and the views were written one corner a session. ``make signoff
SIGNOFF_ARGS=--record`` then ran the sign-off command in both modes and every own check (excerpts in
runs/eco-4-signoff.txt and runs/eco-4-checks.txt):

::

    PASS  ir           drop/VDD 2.0061 % (14 mV), drop/VSS 2.6056 % (18.2 mV)
    FAIL  clocks       16 of 17 items passed: slew 52.205 ps at TT (0 of 11481 pins over); port skew clk_fabric
                       0.049713 ns at FF (at most 0.05); fail pending/slew/*: nothing fails under the pending row
    OPEN  slack        setup/func/SS -0.033503 ns, 30 of 24077 endpoints, 0.4033 ns in all
    OPEN  electrical   slew 99 pins over at every corner, worst u_map._1975_/A 0.566 ns at SS, 0.641 ns at FF
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL voxelizer (not signed off): 25 passed; failed: clocks; open: slack, electrical

With the stale clock-slew row removed, a second run of the command on the same database ended:

::

    SIGNOFF OPEN voxelizer (not signed off): 27 passed; open: slack, electrical

The flow's own figure of 60.6 ps at TT on the lower job-table RAM's clock pin (reports/eco.txt) is not what
sign-off reads there: its worst clock pin is 52.2 ps. Of the own checks, ``make check-clocks`` misses
clk_fabric skew at FF, 83.0 ps against 80, between the fabric reset synchronizer's new leaf (115.6 ps) and
the latest column flop (198.6 ps); SS and TT read 79.4 ps. The new leaf, chosen for its registers' offset
from the clock's mean (the port-skew bound), is early by the spread's measure at FF. ``make check-rules``
misses 92 clock shapes above the leaf level off M5 to M7 (86 before the ECO routed every wire again). The
floorplan, Vt (9.3% SLVT), scan shift (16 chains), four-state and every failure test pass.

What is left, and why
=====================

- Setup -33.5 ps at SS on the scheduler's slot tickets. The first step's setup repair worked on estimated
  parasitics for every net that it changed; a second repair on the extracted routes, or a larger margin with
  its cost in cells, is the next step.
- Slew on 99 pins. Most are the west pass-through column's clear nets: net8089 in the trial run carried 99
  loads over 41 um of the column from one BUFx24, and the extracted net had 13.9 fF of wire and 6.7 kohm
  summed over 234 resistor segments, where the repair's estimate had passed it. A fanout bound for the
  repair (279 nets have more than 24 loads, 16 more than 64) or a repair on extracted parasitics would split
  such nets; neither has been run.
- Clock slew 60.6 ps at TT on the lower job-table RAM's clock pin, whose net was routed again by the first
  step; its buffer is already the SLVT BUFx16f, so no Vt swap can help.
- The fabric synchronizer's new leaf: 49.7 ps from the mean at FF against sign-off's 50, and 83.0 ps of
  clk_fabric skew at FF in the project's clock check against 80. A leaf fed lower in the tree, or the
  synchronizer placed beside a fabric leaf, would serve both.
- The grid stage does not yet build the north VDD strap.
