===========================
Second routing pass
===========================

The second pass runs the frozen RTL (4e46df5) and the flow changes that the first pass's sign-off called for (runs/route-1.rst) under make, from synthesis, in a build folder of its own at twelve threads. The power grid is the first pass's.

First attempt: detailed placement
=================================

The first attempt used commit 56b495e and stopped in detailed placement. Two faults showed.

With ``scan_en`` free of case analysis, its input budget on ``clk_fabric`` reached the SE pins of every ``clk_core`` register, and the two clocks' edges stand a picosecond apart somewhere in their common period. Setup repair saw every scan flop fail:

::

    [INFO RSZ-0094] Found 13635 endpoints with setup violations.
        final |      26 |     360 |      113 |    245 |     0 |    +0.4% | -1010.084 |   -78975.5 | ... u_egress.g_info\[7\].value_stored\[6\]$_DFF_P_/SE

The chip has no such path in any mode, since the enable's budget on each clock belongs to that clock's registers. The flow now declares the two cross-clock pairs through ``scan_en`` false in its own constraints (flow/common.tcl); sign-off's constraints are unchanged.

The reset synchronizers had been held in small placement regions near their far loads. The detailed placer then crashed in ``dpl::Opendp::placeGroups2`` (signal 11 in ``checkPadding``, on an instance without a master) after repair had run. The synchronizers' cells are now moved to the same places before repair and legalized with the rest, and no region is created.

The port buffers went in as planned:

::

    [INFO RSZ-0027] Inserted 419 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 341 BUFx2_ASAP7_75t_L output buffers.

Placement
=========

The second attempt (flow of commit 6c931bc) placed the frozen netlist without fault. The floorplan stage gives the outline that RTL freeze fixes:

::

    cells 86993, cell area 11420.8 um2, macro area 6775.0 um2
    core 236.628 x 147.960 um (1.599:1), die 238.788 x 150.120 um
    utilization 52.0%

Detailed placement moved the synchronizers, buffered the ports and the scan enable, and repaired timing:

::

    5 cells of u_sync_core.* moved to (97.53, 60.06)
    5 cells of u_sync_fabric.* moved to (119.39, 94.19)
    [INFO RSZ-0038] Inserted 3411 buffers in 814 nets.
    [INFO RSZ-0094] Found 11073 endpoints with setup violations.
        final |      35 |    3458 |      533 |    206 |   310 |    +0.6% |  -75.333 |    -5206.4 | ... u_traversal.u_scheduler.g_slot\[3\].ticket\[10\]$_SDFFE_PP0P_/D

    wns max -77.81
    tns max -71409.48

The worst setup slack after placement was -77.8 ps at SS, against -43.9 ps in the first pass, with 3,088 endpoints failing (reports/detail_place_stages.txt). The worst paths are the scheduler's tickets from the lane results (-77.8 ps, 1,020 endpoints) and the loop's bounds (-60.0 ps), as before, but about a thousand of the failing endpoints are SE pins, where ``scan_en`` now meets a 40% input budget through its buffer tree (-71.4 ps in the lanes, -26.2 ps in egress). No mode switches ``scan_en`` at the functional clock, so commit 577000c drops its setup check from the flow's view. This pass keeps it, since it was already in the clock-tree stage. The out_valid path from the moved core synchronizer read -33.3 ps at this stage, with ideal clocks. The congestion estimate (0.25 on every layer) left 327 tracks of overflow in 228 gcells, against 621 in the first pass. The floorplan check passed on the placed database.

Clock trees
===========

The clock-tree stage ran 1,673 s, 28 minutes against the first pass's 17, and its tree missed the skew limit by far (reports/cts.txt, placement parasitics):

::

    clock arrival after repair (ps)
      clock      corner    min_ps    max_ps spread_ps   mean_ps port_offset_ps   beyond
      clk_core   SS         156.9     324.4     167.5     269.3         -60.8     1559
      clk_core   TT         130.4     259.6     129.2     212.5         -50.0      165
      clk_fabric SS         190.6     221.0      30.4     204.3          16.7        0

    timing after repair and legalization
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS              -98.7       -16.70          11.8         0.0
      TT               63.3         0.00           6.2         0.0
      FF              105.7         0.00           2.0         0.0

Tracing the tree on the stage's database gave two causes, both in the SRAM clock buffers of commit 56b495e. The earliest sink (157 ps) is an SRAM clock pin whose buffer is fed from the register tree's root net: its nearest leaf net hangs only two levels below the root, and the buffer is fed two levels above its nearest leaf. The late sinks sit under upper nets that now carry the long wires to the SRAM buffers standing at the pins: a leaf at x = 203 um is reached at 303 ps with 48 ps on the first level below the root, where the first pass's tree took about 20 ps a level. The clock stage of commit 56b495e moved the SRAM buffers from beside the feed's driver to the pin, to cut the SRAM clock pins' slew at TT (77.5 ps against 60 in the first pass).

The fix (commit ca86cf7) picks the nearest leaf among the leaf nets at the tree's most common depth and places each SRAM buffer midway between the feed's driver and the pin. Run on the second pass's placed database with the flow of that commit (so with scan_en's setup dropped as well), the stage read:

::

    clock arrival after repair (ps)
      clock      corner    min_ps    max_ps spread_ps   mean_ps port_offset_ps   beyond
      clk_core   SS         208.5     268.4      59.9     236.3         -19.5        0
      clk_core   TT         162.5     222.4      59.9     186.0         -16.3        0
      clk_core   FF         138.3     198.2      59.9     159.5          14.9        0

    timing after repair, before legalization (setup capped at 1500 iterations, hold margin 10 ps)
      SS              -63.6        -1.92          20.3         0.0
    timing after repair and legalization
      SS             -300.7        -5.71          20.3         0.0
      FF              180.7         0.00         -13.7       -15.9

    [INFO RSZ-0032] Inserted 3623 hold buffers.
    max displacement           43.4 u

The tree is within the skew limit again, but the legalization of 3,623 hold buffers moved cells up to 43.4 um and took setup from -63.6 to -300.7 ps, as in the first pass's clock-tree run (runs/cts-3.rst). The SRAM clock pins' slew at TT has not been measured on this tree.

Global routing
==============

The pass went on to global routing with the tree above, since the fix was then being tried. The first route left 13 tracks of overflow after 30 congestion iterations, at the ingress channel's east side beside the job-table macro (x = 62.7 um) and at the spine channel's mouth. Repair and the incremental route then left 1,301 tracks, and the stage stopped as it must (reports/global_route.txt, global-route parasitics):

::

    overflow after the first route: 13 tracks
    overflow after repair: 1301 tracks (congestion report in global_route_congestion.rpt)

    timing after repair (setup capped at 500 iterations, hold margin 10 ps)
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS             -676.3       -78.89          10.3         0.0
      FF             -225.6        -0.76         -22.7       -38.7

    Error: global_route.tcl, 79 global routing left 1301 tracks of overflow and 0 antenna nets

The pass ends here; the third pass (runs/route-3.rst) carries its fixes.
