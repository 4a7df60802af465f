==========================
Fourth routing pass
==========================

The fourth pass runs the frozen RTL (4e46df5) under ``make signoff`` at twelve threads, from synthesis on a new machine with an empty build folder. The stages through detailed routing are those of commit b1f785c, and the ECO stage and everything after it those of commit 6c4bd99, which changed only the ECO stage (flow/eco.tcl, flow/eco_swaps.tcl and its make rule). Stopped runs were started again with the same target, and make kept each stage whose inputs had not changed. It answers the two open fixes of the third pass (runs/route-3.rst): room at the ingress corner, which had overflowed in global routing, and room for the hold buffers that legalization had thrown up to 44 um after every clock-tree run.

Floorplan
=========

The descriptor-queue macro moved west, from 19.6 um to 9 um from the core's west edge, and the ingress channel between it and the lower job-table macro widened from 10 to 19.5 um. Every macro east of the channel kept its place, so the spine and the traversal did not move. In an earlier trial a 20 um channel with the whole row re-centred had cost 72 ps in the traversal unit. A soft placement blockage 2.16 um wide now stands outside the halo at the pin edge of each 64x256 RAM. Global placement left all three empty except for the row-end tap cells (186, 187 and 202 cells, 5.6 to 7.1 of 105.4 um2 each, counted on the stage's database), and the legalizer may put hold buffers there.

A global route of the detailed placement alone, at three threads outside the flow, left no overflow (4:24, 748,838 um of wire), where the third pass's first route had left 484 tracks.

Pass-through column
===================

The first clock-tree run of this pass read a ``clk_fabric`` spread of 80.9 ps at SS, with 25 port registers more than 50 ps from the mean arrival:

::

    clk_fabric SS         139.7     220.6      80.9     199.8         -60.1       25

Its earliest leaves clocked first-stage pass-through flops that global placement had put in the north row's channels, up to 105 um east of the west edge (12 flops at x 101 to 111 um on one leaf, 41 in all), since the narrower west strip no longer held the whole column. Detailed placement now moves each first-stage flop, and the two gates between it and its ``map_in`` pin, to the west edge at the pin's height before repair, and the legalizer spreads them in the strip. That run was stopped in global routing (its first route had no overflow either), and the stages from detailed placement were run again.

Placement
=========

Detailed placement buffered 418 inputs and 341 outputs, and repair_design inserted 3,270 buffers on 858 nets, the scan enable among them. Setup repair ended at -26.2 ps before legalization, and at -28.1 ps after it (TNS -0.208 ns, reports/detail_place_timing.txt), with 25 failing endpoints on the scheduler's tickets, against -13.5 ps in the third pass. The ingress and the descriptor queue, the worst units of the third pass at global routing, had +261.6 and +296.5 ps. Legalization moved cells up to 16.9 um.

Clock trees
===========

The stage took 967 s (reports/cts.txt, placement parasitics):

::

    clock arrival after repair (ps)
      clock      corner    min_ps    max_ps spread_ps   mean_ps port_offset_ps   beyond
      clk_core   SS         200.6     272.0      71.4     248.3         -40.8        0
      clk_core   TT         157.5     215.0      57.6     195.2         -34.0        0
      clk_core   FF         134.6     185.4      50.8     167.2         -30.4        0
      clk_fabric SS         191.2     238.7      47.6     201.3          37.4        0

    scan chains reordered over 1980 leaf groups
    [INFO RSZ-0032] Inserted 2513 hold buffers.
    max displacement           21.9 u

    timing after repair, before legalization
      SS                0.1         0.00          19.5         0.0
    timing after repair and legalization
      SS               -1.2        -0.01          25.7         0.0
      FF              196.3         0.00           8.8         0.0
    timing after a second setup repair and legalization
      SS                0.0         0.00          25.7         0.0

Legalizing the 2,513 hold buffers moved cells at most 21.9 um and cost 1.3 ps of setup, where the third pass lost 98 ps over 44 um. The stage's new second setup repair, capped at 300 iterations, closed the rest, and its legalization moved cells 0.4 um.

Global routing
==============

The stage took 1,294 s and left no overflow, after the first route and after repair (reports/global_route.txt):

::

    overflow after the first route: 0 tracks
    overflow after repair: 0 tracks
    trunk guides below M5 away from the net's pins: 7

    timing with global-route parasitics, before repair
      SS             -220.4       -33.92         -14.8       -14.8
      FF               16.4         0.00         -30.4      -746.2
    timing after repair (setup capped at 500 iterations, hold margin 10 ps)
      SS              -62.5        -2.29          26.5         0.0
      TT              119.2         0.00          14.9         0.0
      FF              154.9         0.00          -3.3        -3.3

    [INFO RSZ-0032] Inserted 200 hold buffers.
    max displacement           31.7 u

Repair converged this time. The worst setup endpoints are the scheduler's tickets (-57.4 ps at the end of setup repair, 76 endpoints); the descriptor queue's write port, the worst path of the third pass at this stage, no longer appears among them. The legalization of the 200 hold buffers and the setup repair's cells moved cells up to 31.7 um.

With global-route parasitics the ``clk_core`` arrivals spread 86.0 ps at SS, above the 80 ps limit. A listing of every sink's arrival on the stage's database shows two outliers: the two flops of one leaf net in the descriptor queue (``tail_q[2]`` and ``tail_q[4]``) at 288.4 ps, 11 ps after the next latest sink, and at the early end the flops behind the write port's clock gate at 202.4 ps. Without the two late flops the spread is 75.1 ps. The figure that counts is the routed one of the project's clock check.

Detailed routing
================

The router took 2,872 s at twelve threads (the stage 3,430 s) and ended with no violation (reports/detail_route.txt):

::

    router violations: 0 (detail_route_drc.rpt)
    trunk wires below M5 away from the net's pins: 152
    wire shapes on M6 and M7: 25824, on a reserved track: 0

    timing with extracted parasitics
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS              -76.3        -1.67          21.9         0.0
      TT               89.6         0.00          14.3         0.0
      FF              147.7         0.00           4.9         0.0

    clock arrival (ps)
      clk_core   SS         199.3     273.7      74.4     242.7         -38.1        0
      clk_fabric SS         168.2     224.5      56.3     195.0          29.5        0

Setup came out 13.8 ps worse than at global routing, against 52 ps worse in the first pass. Hold is met at every corner. The extracted ``clk_core`` spread is 74.4 ps at SS, inside the 80 ps limit, and no port register lies beyond sign-off's port-skew bound. The seven trunk guide shapes below M5 of global routing (one short net between two tree buffers in adjacent gcells) grew into 152 wire shapes below M5 away from the pins.

ECO stage
=========

The stage's first run on the routed database repaired setup to +0.09 ps, inserted 58 hold buffers and legalized them (26.8 um at most), after which the new Vt-swap step found no setup violation. The incremental detailed route then stopped in its second optimization iteration:

::

    [ERROR DRT-1231] Pin u_traversal.u_loop.bound\[275\]$_DFF_P_/SI does not have access point
    Error: eco.tcl, 82 DRT-1231

The pin's net had not been touched. A new cell legalized beside its flop changed the flop's pin access. The stage now reads the router's log for this error, removes the wires of every net on the named cell and routes again, up to ten times, and names the pins in its report.

The second run of the stage got past that pin: with its cell's nets rerouted the router went on, but it had reached 70 violations in the first optimization iteration of both runs and ended with them after 64 iterations (reports/eco_drc.rpt of that run):

::

    [INFO DRT-0199]   Number of violations = 2670.
    [INFO DRT-0199]   Number of violations = 70.
    ...
      36 violation type: Short
      13 violation type: Metal Spacing
      13 violation type: Lef58EolKeepOut
       5 violation type: Lef58CutSpacingTable
       3 violation type: Lef58SpacingEndOfLine

The shorts lie between signal nets on M2 and M3 across the core, where the 113 new and resized cells had been legalized among locked neighbours. That run was stopped before finish. The ECO stage now makes Vt swaps alone: the kit's L, R and SL cells share every footprint and pin shape (compared in the three LEF files, 212 cells each), so a swap needs neither placement nor routing, and the routed wires stand. What the full repair would have fixed, slew and capacitance on 44 nets and a 10 ps hold margin, is left to sign-off's figures below.

Two more runs of the Vt-swap stage stopped on its own check that no cell changes more than its flavour: the repair's pin swaps and last-gasp sizing, and then swaps such as NAND2x1_ASAP7_75t_L to NAND2xp67_ASAP7_75t_SL (83 cells), which change the footprint. The stage now skips pin swaps and the last gasp, and gives such a cell its new flavour at its old size. Its next run reported -15.7 ps at SS, but that figure is optimistic, as the sign-off run below showed.

First sign-off run
==================

Finish placed 483,020 fillers, and the views were written one corner a session. The sign-off run on that database was stopped after 921 s, once its LVS and parasitics checks had failed:

::

    FAIL  lvs          6 of 7 items passed, 751 s
            fail opens: 1047 of 97204 nets open: net5808 (hold5824/Y on M1 at 2.009 147.726 um does not reach input286/A), ...
    FAIL  parasitics   0 of 3 items passed, 874 s
            fail SS: 1047 of 96940 loaded nets have no or partial parasitics (unrouted or open?): net288, net291, ...

A count of the signal nets with two or more pins and no wire gave 0 on the detailed-routing database and 1,047 on the ECO stage's, the nets of the swapped cells, with no detailed route to follow. Made outside any routing step, the swaps crashed the next run of the stage (signal 11 in grt::GlobalRouter::addDirtyNet, called from dbInst::swapMaster through the router's database callback). With the incremental global route opened before them and never closed, the stage's new wire check stopped it: ``1047 nets lost their wires``. A test on the routed database showed that 50 swaps made by swapMaster alone, with the incremental route open, left every wire in place, so the resizer's own swap takes them off. The stage now lets the resizer choose the swaps in a session of its own (flow/eco_swaps.tcl), which writes them to a list, and applies the list by swapMaster to a fresh copy of the routed database. The stage's timing figures above come from that run, whose extraction left those nets without parasitics, so they are optimistic; the run after the fix gives them again below. Until it was stopped, the run also passed structure (7 of 7, with the listed constant outputs and unread inputs), grid, equivalence, coverage, mutants, crossings, gate-level simulation, macros, corners and power, and its slack check found hold met in both modes.

The stage's final run took 880 s (reports/eco.txt):

::

    cells swapped to another Vt flavour: 463, of which 83 were given back their size
    nets without wire: none
    SLVT cells 8466 of 95627 (8.9%)

    timing before the fixes, extracted
      SS              -76.3        -1.67          21.9         0.0
      TT               89.6         0.00          14.3         0.0
      FF              147.7         0.00           4.9         0.0
    timing after the Vt swaps, extracted
      SS              -31.6        -0.40          21.9         0.0
      TT              114.9         0.00          14.3         0.0
      FF              147.7         0.00           4.9         0.0

The swaps took setup from -76.3 to -31.6 ps at SS with no new wire. The remaining endpoints are the scheduler's tickets.

Sign-off
========

The sign-off run in both modes took 1,900 s and ended ``SIGNOFF FAIL`` with 24 checks passing, slack, electrical and record failing, and ir and clocks open on their pending rows (excerpt in runs/route-4-signoff.txt):

::

    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        35 of 38 items passed
            fail setup/func/SS: -0.031591 ns (at least 0), map_in[261] to u_map.stage[261]$_SDFF_PP0_/D; 40 of 24077 endpoints miss, by 0.4007 ns in all
    FAIL  electrical   7 of 15 items passed
            fail slew/func/SS: 216 pins over; worst u_traversal._80160_/A 0.4009 ns (at most 0.32), u_map._1975_/A 0.3844 ns (at most 0.32)
    OPEN  ir           1 of 2 items passed
            fail drop/VDD: 3.5734 % (at most 3), 25 mV at clkbuf_leaf_9_clk_fabric (3.996, 147.69)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 77.161 ps (at most 60), u_sync_fabric.reset$_DFF_P_/CLK; 2 of 11481 pins over
    SIGNOFF FAIL voxelizer (not signed off): 24 passed; failed: slack, electrical, record; open: ir, clocks

The slack check's failed items also included the pending rows for output setup and hold at FF, under which nothing failed any more; they, and the rows for capacitance and port buffers, are now removed. The record check failed because the figures moved from the first pass's (cell area 12,827 um2, wire length 630,670 um, setup -31.6 ps); the file has not been recorded again.

+-------------------------------+---------------------------+-----------------------------+
| item                          | first pass (runs/route-1) | fourth pass                 |
+===============================+===========================+=============================+
| setup at SS                   | -1,057.7 ps, 222 ends     | -31.6 ps, 40 ends           |
+-------------------------------+---------------------------+-----------------------------+
| hold at FF                    | -7.8 ps                   | met (+4.9 ps)               |
+-------------------------------+---------------------------+-----------------------------+
| slew pins over at SS          | 11,614                    | 216                         |
+-------------------------------+---------------------------+-----------------------------+
| capacitance, port buffers     | 7 pins, 13 ports          | none                        |
+-------------------------------+---------------------------+-----------------------------+
| clock slew at TT              | 77.5 ps, 42 pins          | 77.2 ps, 2 pins             |
+-------------------------------+---------------------------+-----------------------------+
| IR drop VDD / VSS             | 8.16% / 7.67%             | 3.57% / within 3%           |
+-------------------------------+---------------------------+-----------------------------+
| power                         | 123.0 mW                  | 123.5 mW                    |
+-------------------------------+---------------------------+-----------------------------+

What it calls for
=================

- The west pass-through column: its input paths now hold the worst setup endpoint and high slew on its gates (u_map._1975_/A 434.3 ps at FF), and the worst VDD drop lies at its clock leaf in the north-west corner. The column, its input buffers and its clock leaf want a placement of their own at the west edge, repaired before routing.
- The fabric reset synchronizer's clock slew: a leaf buffer at its place between the columns.
- An ECO that can add cells and still route cleanly, for the remaining slew and setup.
