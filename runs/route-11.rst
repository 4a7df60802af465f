===========================================================
Eleventh pass: clean checkout, release 1.2
===========================================================

The eleventh pass is the build of one ``make signoff`` from a clean clone of commit 776ddc2, with an empty build folder and an empty HOME, at twelve threads (the flow's pinned count), and the sign-off command and own checks of ``make signoff SIGNOFF_ARGS=--record`` of commit 35a8610 on that build (Sign-off, below, says why there were three invocations). It is the first clean-checkout pass of the routing with held wires (runs/trial-12-hold.rst) and of two corrections to the timing checks: shift mode times ``scan_en``, which its constraints had held at 1, and the clock sinks are every clock pin on the clock nets, which adds the five stack banks' write clocks. Stage logs and reports are from that clone's build folder, and the excerpts below are copied from them.

The scan enable in shift mode
=============================

OpenSTA starts no path at a port under case analysis, so with ``set_case_analysis 1`` on ``scan_en`` the shift-mode budgets that constraints/shift.sdc gives it on both clocks timed nothing, and the shift-mode view carried the same constant. With the constant taken out, the clock-tree database of the flow (``cts.odb`` of commit 4ce6b18, built in a scratch folder at twelve threads; its bytes equal this run's ``cts.odb``) missed hold in shift mode at SS and FF, with parasitics estimated from placement. The budget on ``clk_fabric`` sets the hold at ``clk_core``'s loads, since ``clk_fabric``'s registers are clocked earlier than ``clk_core``'s late ones:

::

    reports/cts_scan_enable_SS.txt, worst hold path to a scan flop's SE
    Startpoint: scan_en (input port clocked by clk_fabric)
    Endpoint: u_traversal.u_loop.descend_step[61]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_core)
       0.0    0.0   clock clk_fabric (rise edge)
     187.2  187.2   clock network delay (propagated)
       0.0  187.2 v input external delay
      13.5  200.7 v scan_en (in)
      30.1  230.8 v wire4462/Y (BUFx16f_ASAP7_75t_L)
       2.5  233.3 v u_traversal.u_loop.descend_step[61]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
     267.7  267.7   clock network delay (propagated)
       8.0  275.7   clock uncertainty
       6.4  282.0   library hold time
            -48.7   slack (VIOLATED)

The third ECO step now puts a chain of delay cells between the port and its tree (flow/eco_hold.tcl). The functional constraints hold ``scan_en`` at 0, so only shift mode sees the chain, and its setup has about 4 ns to spare there. The chain was sized on the same database with the cells placed beside the pin and legalized:

.. list-table::
   :header-rows: 1

   * - ``HB4xp67_ASAP7_75t_L`` cells at the pin
     - hold at FF (ps): scan flop SE, clock gate SE, SRAM enable
     - hold at SS (ps): scan flop SE, clock gate SE, SRAM enable
   * - none
     - -20.3, +55.1, -40.7
     - -48.7, +65.4, -42.7
   * - 3 (the flow's)
     - +95.5, +165.1, +66.8
     - +163.5, +264.6, +160.5
   * - 4
     - +125.4, +194.9, +96.6
     - +216.9, +318.0, +213.8
   * - 8
     - +247.5, +317.1, +218.8
     - +438.1, +539.1, +435.0

With the three cells, the worst hold of shift mode over every path read +3.8 ps at FF and +25.0 ps at SS on that database (functional data paths, which the functional mode's repair covers). The project's check of shift mode (``make check-scan-enable``, flow/check/scan_enable_check.tcl) times the paths from ``scan_en`` to the 11,601 scan flops' SE pins, the 43 clock gates' test enables and the 20 SRAM enables at each corner. With the old constant planted (its failure test) it reports no timed path for each kind, which is what the shift-mode constraints before this change gave:

::

    MISS setup scan flop SE: no timed path from scan_en to any of 11601 pins
    MISS hold scan flop SE: no timed path from scan_en to any of 11601 pins
    MISS setup clock gate SE: no timed path from scan_en to any of 43 pins
    MISS hold clock gate SE: no timed path from scan_en to any of 43 pins
    MISS setup SRAM enable: no timed path from scan_en to any of 20 pins
    MISS hold SRAM enable: no timed path from scan_en to any of 20 pins

The clock sinks
===============

``all_registers -clock_pins`` gives only the clock pins that launch data, so a ``fakeregfile_128x64`` gave its ``rclk`` and not its ``wclk``, which only captures. The clock check, the stage reports' sink latencies, the ECO stage's clock-slew scans and the views' insertion files now take the sinks from the clock nets' loads whose Liberty pin is a clock (``clock_sinks`` in flow/common.tcl). On the clock-tree database the check counts 11,070 ``clk_core`` sinks (15 at macros) where it counted 11,065. A copy of that database with one bank's ``wclk`` fed through 16 delay cells (flow/check/bad_wclk.tcl) passed the check as it was (skew 59.6 ps) and fails it now:

::

    MISS insertion clk_core: 1475.8 ps at selftest_late_bank/wclk, limit 350 ps
    MISS skew clk_core: 1254.5 ps, from 221.3 ps at u_job_setup.g_result[3].value_q[0]$_DFF_P_/CLK to 1475.8 ps at selftest_late_bank/wclk, limit 80 ps

A probe of both checks on the clock-tree database then found each passing wrongly: a bank's ``wclk`` and a register's ``CLK`` moved onto undriven nets left the clock check passing, and SE pins and SRAM enables cut off ``scan_en`` left the scan-enable check passing with "11564 of 11601" and "8 of 20" pins timed. Commit 57e3334, after this run's commit, makes both fail: the clock check requires each of the 11,616 Liberty clock pins of registers and macros to be a sink of ``clk_core`` or ``clk_fabric``, and the scan-enable check requires every pin of a kind to be timed. Its failure tests cut one bank's ``wclk`` off the tree and one bank's ``wen_in`` off ``scan_en``, and each must fail on that pin alone. This run's ``make signoff`` ran the checks of commit 776ddc2; the checks of commit 57e3334 were run on its build afterwards (below).

Stages
======

The databases up to global routing are byte-identical to those of the scratch build of commit 4ce6b18 (sha256 of every database from ``scan.odb`` to ``cts.odb``), and the stage figures up to the ECO stage's second step are those of trial 12 (runs/trial-12-hold.rst), which ran the same routing on copies of release 1.1's databases. The third ECO step adds the scan enable's delay cells.

::

    stage            seconds   setup at SS (ps)   hold at FF (ps)   notes
    synth                224
    scan                  16
    floorplan              9                                        84,993 cells, 51.8% of the core
    pdn                  100
    global_place          89
    stitch                15
    detail_place       1,302
    cts                  409
    global_route         655                                        0 overflow
    detail_route       4,050       -25.2              +4.5          extracted; 12 trunk groups in 1,347 s, other nets 2,217 s; 0 router violations
    eco_route          3,692       -14.0              -5.2          every non-trunk wire routed again (2,566 s) with the trunk's wires held; 0 clock shapes off M5 to M7, so the last step had nothing to route
    eco                  725        +1.5              -5.2          Vt swaps
    eco_hold           1,406        +1.5              +6.9          four slew buffers, seven HB1xp67 delay cells, three HB4xp67 at the scan_en pin; 26 nets routed again, 0 router violations
    finish               554        +1.5              +6.9          fillers, GDS
    views                139                                        then the three corner sessions and the shift mode's side by side, 82 to 100 s

Detailed routing and the ECO stage's first step took 7,742 s together, against 6,877 s in release 1.0's run and 12,436 s in release 1.1's (runs/route-10.rst), so the held wires leave 14 minutes over release 1.0, within the hour aimed at.

Sign-off
========

The clean-checkout invocation (commit 776ddc2) ran every stage and the views in 14,295 s, and its last step failed on two counts. The sign-off command stopped at once with "CI and releases compare figures with the record; write it in a run of your own", since it was given ``--record`` and ``--release`` together. The clock check crashed at every corner (signal 11 in ``Graph::pinVertices`` from the first sink's arrival property), because its sinks no longer came from ``all_registers``, which had built the timing graph. Every other own check passed, ``check-scan-enable`` among them. Commit 8666b8e builds the graph first. A second invocation, ``make signoff SIGNOFF_ARGS=--record`` of that commit on the same build, found every stage up to date (content hashes of the stages' inputs), and every own check passed, but the sign-off command failed on crossings in shift mode:

::

    FAIL  crossings    4 of 5 items passed, 435 s
        fail unlisted/shift: 2 crossings with no [[crossing]] entry: rst_core_n (asynchronous) to u_sync_core.reset_meta (clk_core), rst_fabric_n (asynchronous) to u_sync_fabric.reset_meta (clk_fabric).

With ``scan_en`` held at no constant, the scan muxes of the synchronizers' first stages are live in shift mode, so the reset pins reach them there too. Commit 35a8610 names shift mode in the reset entry of signoff/voxelizer.toml. The third invocation, ``make signoff SIGNOFF_ARGS=--record`` of 35a8610 on the same build, again with every stage up to date, passed as a whole in 1,643 s:

::

    PASS  crossings    5 of 5 items passed, 452 s
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS voxelizer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check-clocks: CLOCK CHECK PASSED at FF, report build/flow/reports/final_clocks_FF.txt
    check-clocks-selftest: clock check rejected the early flop, the late and the cut write clock and the missing corner, as it must
    check-scan-enable: SCAN ENABLE CHECK PASSED at FF, report build/flow/reports/final_scan_enable_FF.txt
    check-scan-enable-selftest: scan enable check rejected scan_en held constant on every kind of pin and the cut SRAM enable, as it must
    make signoff: the sign-off command and every own check passed

The worst slack of each mode and corner, from the sign-off command's timing tables (build/signoff/voxelizer/timing):

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, TT, FF (ps)
     - hold at SS, TT, FF (ps)
   * - functional
     - +2.1, +163.6, +218.4
     - +39.4, +22.5, +6.9
   * - shift
     - +3,990.3, +4,488.8, +4,746.7 (each at a scan flop's SE, from ``scan_en``)
     - +39.4, +22.5, +6.9 (functional data paths)

The project's shift-mode check on the routed database, with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - hold (ps): scan flop SE, clock gate SE, SRAM enable
     - setup (ps): scan flop SE, clock gate SE, SRAM enable
   * - SS
     - +179.8, +272.8, +176.7
     - +3,990.3, +4,479.7, +4,572.3
   * - TT
     - +128.7, +205.7, +111.2
     - +4,488.8, +4,840.8, +4,922.6
   * - FF
     - +95.8, +161.2, +69.4
     - +4,746.7, +5,028.6, +5,105.0

Every pin of each kind (11,601, 43 and 20) is timed. The clock check over the 11,616 sinks gives the same extremes as trial 12 had over 11,611 (``clk_core`` 62.7 ps of skew and 287.6 ps of insertion at SS, 46.4 and 222.3 at TT, 41.8 and 191.1 at FF). No write clock is the earliest or latest sink at any corner; at FF one (``g_bank[2]``, 188.3 ps) is the second latest. The views' insertion files now count 11,070 ``clk_core`` sinks (mean and latest arrival 237.7 and 275.8 ps at SS, 188.2 and 214.2 at TT, 162.7 and 185.3 at FF).

Excerpts: runs/route-11-signoff.txt (the third invocation's result line, the stage times, the sign-off command's lines and the own checks), runs/route-11-checks.txt (clock check, views' insertion files, shift-mode check with the worst paths at FF, the scan enable's chain, Vt, floorplan) and runs/route-11-rules.txt, written by runs/route-11-excerpts.sh. The routed layout, drawn from the build's GDS by ``make layout-picture``, is doc/images/route-11-layout.png; the README's picture by unit (doc/images/voxelizer.png) is drawn from its DEF by ``make readme-picture``.

Not done: one uninterrupted clean-checkout run of commit 35a8610, and the sign-off command under the release bars on this build. The lock line reads not applicable because the clone has no lock folder beside it; the project's own checkout compares it.
