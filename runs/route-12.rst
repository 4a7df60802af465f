===========================================================
Twelfth pass: one clean-checkout run, release 1.3
===========================================================

The twelfth pass is one uninterrupted ``make signoff SIGNOFF_ARGS=--record`` of a clean clone of commit 9b0b523, with an empty build folder and an empty HOME, at twelve threads (the flow's pinned count), followed by ``signoff run signoff/voxelizer.toml -D flow=build/flow --release`` on the same build in a run of its own. Release 1.2 (runs/route-11.rst) took its stages from a clean-checkout run of commit 776ddc2 and its sign-off from a third invocation at commit 35a8610, since the first two invocations failed after the stages. This pass makes the whole release in one run. Commits after 35a8610 change records and documents only, so no input of a stage differs from release 1.2's.

Result
======

The run passed as a whole in 15,248 s (wrapper result ``rc=0 seconds=15248 commit=9b0b523``):

::

    SIGNOFF PASS voxelizer: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    check-clocks: CLOCK CHECK PASSED at FF, report build/flow/reports/final_clocks_FF.txt
    check-scan-enable: SCAN ENABLE CHECK PASSED at FF, report build/flow/reports/final_scan_enable_FF.txt
    make signoff: the sign-off command and every own check passed

Each of the 19 own checks and failure tests wrote exit status 0. The record item wrote the same 15 figures that runs/signoff.csv already held, so the clone's runs/signoff.csv was unchanged. The sign-off command with ``--release`` on this build, after the record run, gave ``SIGNOFF PASS voxelizer: 28 passed`` in 1,786 s, its record item comparing the 17 figures with runs/signoff.csv (``PASS  record       17 of 17 items passed``).

Stages
======

Every database from ``scan.odb`` to ``final.odb`` is byte-identical to the one of release 1.2's build (sha256 of each stage's database, compared with the clean-checkout build of 776ddc2). The two GDS files have the same size and differ in 1,020 bytes, all in the creation and modification dates of the library header and the structure headers. The layout picture of release 1.2 (doc/images/route-11-layout.png) therefore stands for this build and was not drawn again. Wall times differ from release 1.2's, the results do not. A two-thread probe (below) ran beside this pass's global and detailed routing.

::

    stage            seconds (this pass)   seconds (release 1.2)
    synth                189                  224
    scan                  12                   16
    floorplan              9                    9
    pdn                  111                  100
    global_place         107                   89
    stitch                15                   15
    detail_place       1,229                1,302
    cts                  422                  409
    global_route         587                  655
    detail_route       3,703                4,050
    eco_route          3,400                3,692
    eco                  765                  725
    eco_hold           1,746                1,406
    finish               686                  554
    views                160                  139

The stages took 13,141 s, the four view sessions 97 s more (side by side), and the sign-off command beside the own checks about 2,000 s.

Figures
=======

The sign-off command's timing tables (build/signoff/voxelizer/timing, every mode and corner) equal release 1.2's line for line apart from the clone's folder name, and so do the own checks' reports. The figures are those of runs/route-11.rst:

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - functional setup at SS, TT, FF
     - +2.1, +163.6, +218.4 ps
   * - functional hold at SS, TT, FF
     - +39.4, +22.5, +6.9 ps
   * - shift setup at SS
     - +3,990.3 ps (a scan flop's SE, from ``scan_en``)
   * - ``scan_en`` hold at FF: scan flop SE, clock gate SE, SRAM enable
     - +95.8, +161.2, +69.4 ps
   * - clock skew and insertion, ``clk_core``, at SS, TT, FF
     - 62.7 and 287.6, 46.4 and 222.3, 41.8 and 191.1 ps over 11,070 sinks
   * - clock skew and insertion, ``clk_fabric``, at SS, TT, FF
     - 21.2 and 249.4, 22.6 and 213.0, 24.7 and 197.2 ps over 546 sinks
   * - cells, cell area, power
     - 84,993 after synthesis, 13,343 um2, 124.26 mW (estimate)

The scan enable from each launch clock
======================================

The scan-enable check keeps one path for each pin, the worst over both clocks that its budgets name, so a budget missing on one clock would go unseen (a listed weakness). A probe copy of the check that keeps up to eight paths to each pin and groups them by launch clock was run at FF and SS on release 1.2's routed database, which is byte-identical to this pass's. Each launch clock reaches every pin of each kind in hold. In setup at FF the probe found ``clk_core`` launches at only 13 of the 20 SRAM enables (every pin at SS). Run again at FF on the SRAM enables alone with 64 paths to each pin, it found setup paths from both clocks at all 20 (worst +5,122.8 ps from ``clk_core``, +5,105.0 from ``clk_fabric``), so the eight paths of the first probe were all taken by ``clk_fabric`` launches at seven pins.

.. list-table::
   :header-rows: 1

   * - check at corner
     - from ``clk_core`` (ps): SE, clock gate, SRAM enable
     - from ``clk_fabric`` (ps): SE, clock gate, SRAM enable
   * - hold at FF
     - +95.8, +161.2, +69.4
     - +109.0, +174.4, +82.6
   * - hold at SS
     - +189.7, +282.7, +186.6
     - +179.8, +272.8, +176.7
   * - setup at FF
     - +4,764.4, +5,046.4, +5,122.8
     - +4,746.7, +5,028.6, +5,105.0
   * - setup at SS
     - +3,990.3, +4,479.7, +4,572.3
     - +3,999.6, +4,489.0, +4,581.6

The project's check itself is unchanged, and the weakness stays listed.

Excerpts: runs/route-12-signoff.txt (result line, stage times, the sign-off command's lines with ``--record`` and with ``--release``, and the own checks), runs/route-12-checks.txt and runs/route-12-rules.txt, written by runs/excerpts.sh. The lock line reads not applicable because the clone has no lock folder beside it; the project's own checkout compares it.
