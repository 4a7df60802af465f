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
