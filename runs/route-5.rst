===================
Fifth routing pass
===================

The fifth pass runs commit 1413a28 at twelve threads, stage by stage in one build folder: the RTL of commit f1cc2ef, whose SRAM wrappers hold their enables off while ``scan_en`` is high, and the flow as it stands there. Each stage ran again whenever the content of its inputs changed, so the database is that of commit 1413a28's scripts. It carries the fixes for the fourth pass's misses: the frozen outline as a 1.6:1 die, clocks on M5 to M7 from the floorplan, the north VDD strap in the grid stage, wire estimates measured from extraction (runs/rc-measure.txt), the fabric reset synchronizer at the west pass-through column, the pass-through clear nets split along the column, and three sites of padding beside clock tree cells. The first detailed placement of the pass ran with a fanout bound of 24 for the whole design, and was stopped and run again without it (below).

Synthesis and floorplan
=======================

The scan-enable gates moved ABC's mapping of the whole flat netlist: 85,987 cells after scan with 11,350.9 um2, against 86,993 and 11,420.8 um2 for the frozen RTL. The die is the frozen outline, 4,433 sites by 554 rows:

::

    die 239.382 x 149.580 um (1.6004:1, 35806.8 um2), core 237.222 x 147.420 um (1.609:1)
    utilization 51.8%
    reserved M6 tracks: 468 of 2337
    reserved M7 tracks: 1247 of 3740

The grid stage built the north VDD strap itself and checked it with the rest of the grid against the reserved tracks:

::

    north edge: VDD M8 strap added at y 147.344 um, 127 stacks to M5, 12 arrays to M9
    grid shapes on M6 and M7 checked: 16612, within spacing of a reserved track: 0

Placement
=========

With ``set_max_fanout 24`` for the whole design, repair_design buffered 250 nets for fanout, and did so with chains of fanout buffers rather than trees: the worst path after setup repair (-304.6 ps at SS, estimated) ran through four BUFx2 in series on one select net of the loop, each driving 24 loads:

::

    16   18.5   80.9   48.9  431.0 v fanout1005/Y (BUFx2_ASAP7_75t_SL)
    24   21.3   99.5   99.3  530.3 v fanout1004/Y (BUFx2_ASAP7_75t_L)
    24   24.4  102.5   80.6  610.9 v fanout1003/Y (BUFx2_ASAP7_75t_SL)
    24   27.1  110.2   89.5  700.4 v fanout1002/Y (BUFx2_ASAP7_75t_SL)

The bound was dropped. Detailed placement now splits only the pass-through clear nets that still have more than 24 loads after electrical repair (2 nets, 6 buffers in this pass). The fabric synchronizer was placed at (2.08, 91.69), beside ``rst_fabric_n``.

Setup repair then ended at -164.5 ps at SS on the new estimates, with 809 failing endpoints, against -28.1 ps in the fourth pass. The loss is spread over the scheduler's tickets (-165.6 ps), the loop (-125.2), the leaf queue (-125.1) and egress (-111.2). Three detailed placements outside the flow, at three threads, separate the causes (worst slack at SS after setup repair, placement estimates):

.. list-table::
   :header-rows: 1

   * - netlist and outline
     - global placement
     - detailed placement
     - estimate
     - worst slack (ps)
   * - frozen RTL, fourth pass
     - fourth pass
     - fourth pass
     - platform
     - -28.1
   * - scan-enable gates, new outline
     - flow of 5d51c35
     - flow of 5d51c35
     - platform
     - -104.3
   * - scan-enable gates, new outline
     - this pass
     - flow of 5d51c35
     - platform
     - -138.1
   * - scan-enable gates, new outline
     - this pass
     - this pass
     - measured
     - -164.5

About 76 ps came with the new netlist and outline, about 34 ps with a global placement weighted by the new estimates, and about 26 ps with the new estimates in repair, of which 20 ps is the estimate itself: the same database reads -145.8 ps on the platform's values and -165.6 ps on the measured ones. On the fourth pass's routed database the measured estimates read -27.8 ps against -38.4 ps extracted, where the platform's read -14.5 ps, so they are still a little optimistic, and not the cause.

Clock trees
===========

The fabric tree's spread fell from 79 to 83 ps in the fourth pass to 12 to 13 ps (reports/cts.txt, placement parasitics):

::

    clock arrival after repair (ps)
      clock      corner    min_ps    max_ps spread_ps   mean_ps port_offset_ps   beyond
      clk_core   SS         195.7     256.6      60.9     228.5         -16.4        0
      clk_core   TT         153.0     201.0      48.0     180.9         -15.1        0
      clk_core   FF         130.0     178.3      48.3     155.9         -14.5        0
      clk_fabric SS         197.7     209.8      12.2     203.8          -6.1        0
      clk_fabric TT         165.6     177.9      12.2     171.8          -6.2        0
      clk_fabric FF         150.3     163.4      13.1     156.9          -6.6        0

Setup repair after the tree reached -132.5 ps at SS (fourth pass: 0.0), and hold was met with 10 ps of margin.

Global routing
==============

No overflow, before or after repair. On global-route parasitics setup read -147.2 ps at SS before repair and -110.5 ps after it, with a 10 ps margin. Hold at FF read -10.8 ps after repair (16.7 ps in all), which detailed routing's extraction judges again.

Detailed routing
================

The router ended with no violation after 2,539 s. On extracted parasitics setup read -186.4 ps at SS (TNS -11.56 ns), 76 ps worse than on the global routes, where the fourth pass lost 14 ps between the two. Hold read -7.9 ps at FF on one endpoint (reports/detail_route.txt):

::

    timing with extracted parasitics
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS             -186.4       -11.56          18.7         0.0
      TT                9.6         0.00           9.5         0.0
      FF              104.6         0.00          -7.9        -7.9

    clock arrival (ps)
      clock      corner    min_ps    max_ps spread_ps   mean_ps port_offset_ps   beyond
      clk_core   SS         199.9     263.6      63.7     223.3          24.4        0
      clk_fabric FF         150.9     186.3      35.4     171.9         -21.0        0

The project's rule check on this database (flow/check/rules.tcl, reports/detail_route_rules.txt) still finds clock shapes off M5 to M7, now 107 against 86 at the same stage of the fourth pass, so the padding beside tree cells did not help:

::

    MISS clock_layers: 235 nets above the leaf level, 0 without wire, 11427 shapes, 107 off M5 to M7, 7526 more below M5 within 0.500 um of a pin's cell

They are not all pin access. On ``clknet_2_0_0_clk_core_regs`` the router left M5 for a 4 um run on M4 between two VIA45, a horizontal hop that the global route had put on M6 (no trunk guide lies below M5 away from a pin). Padding, reserved tracks and routing pass.

ECO stage
=========

No register had more than 55 ps of clock slew at TT, so the first step added no leaf buffer: the fabric synchronizer is clocked from a column leaf. Its repair added or resized 1,493 cells and read -48.2 ps at SS on the mixed parasitics (extraction for old nets, estimates for changed ones); the full reroute ended with no violation in 2,150 s, and extraction read -183.3 ps. The repair's gains on the setup paths did not survive routing (135 ps lost, against 45 ps in the fourth pass), and hold at FF read -6.0 ps (11.5 ps in all) after the reroute (reports/eco_route.txt):

::

    timing with extracted parasitics of the new routes
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS             -183.3       -11.88          22.8         0.0
      TT               -0.0        -0.00          15.4         0.0
      FF               80.7         0.00          -6.0       -11.5

    clock arrival (ps)
      clock      corner    min_ps    max_ps spread_ps   mean_ps port_offset_ps   beyond
      clk_core   SS         200.3     263.2      62.9     223.4          25.1        0
      clk_fabric SS         195.7     230.2      34.5     215.9         -20.2        0
      clk_fabric FF         149.0     186.0      36.9     170.5         -21.5        0

The second step made 718 Vt swaps and took setup to -156.4 ps at SS (TNS -9.39 ns); hold stayed at -6.0 ps at FF. Slew on extracted parasitics (eco.odb and eco.spef, SS) no longer touches the pass-through column: none of the 26 pins over the limit at SS is a ``u_map`` cell. They are the loads of cells that the first step's setup repair cloned or buffered in the traversal unit (``clone8211/A`` 419.6 ps, ``u_traversal._111031_/B`` 392.1 ps against 320), whose nets grew when they were routed again. 103 pins are over their limit at some corner.

Sign-off
========

``make signoff`` on the final database ran the sign-off command in both modes (excerpt in runs/route-5-signoff.txt) and every own check (runs/route-5-checks.txt). The command's verdict:

::

    SIGNOFF FAIL voxelizer (not signed off): 26 passed; failed: slack, record; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - item
     - fourth pass with its ECO stage
     - fifth pass
   * - setup at SS
     - -33.5 ps, 30 endpoints
     - -149.5 ps, 203 endpoints
   * - hold at FF
     - +6.2 ps
     - -5.9 ps, 2 endpoints
   * - pins over the slew limit at SS / FF
     - 99 / 99
     - 24 / 89
   * - IR drop, VDD / VSS
     - 2.01% / 2.61%, with the ECO stage's strap
     - 1.79% / 2.63%, with the grid stage's strap
   * - clock skew, clk_fabric, own check at FF
     - 83.0 ps (miss)
     - 41.0 ps
   * - clock shapes off M5 to M7, own check
     - 92
     - 124
   * - die
     - 238.788 x 150.120 um, 1.591:1
     - 239.382 x 149.580 um, 1.6004:1, goal met

The worst setup path at sign-off runs from the fabric synchronizer, now at the west edge, to the east column (``u_map.map_out[263]``, -149.5 ps): repair had built the clear net as a chain of BUFx24, each driving 94 to 99 column gates, and 0.9 ns of the 1 ns period went in it. The scheduler's tickets follow at -128 ps. Hold misses by 5.9 ps at FF on two write-data pins of a stack bank, in both modes. The record check fails on setup slack and wire length, which moved against the fourth pass's record.

Fixes after this pass
=====================

The following changes come after this pass and have not been through a routed pass:

- The restructured ticket logic of the scheduler keeps the lowest leaf of each slot's table in registers and forms the tickets after a write-back from registers ahead of the lane results. The lane-survive-to-ticket path falls from 30 to 11 cells of the mapped netlist, and the deepest ticket path from 30 to 21. Every bench run passes with the same cycle counts (loop latency 7 cycles, node rate 76.9%), and sign-off's bench, coverage and mutant checks pass on it. In a trial of the flow at three threads on it, detailed placement ended at -2.8 ps at SS (against -164.5 ps in this pass), the clock-tree stage at +0.1 ps, and global routing at +10.0 ps after repair.
- The same trial showed the tree builder hanging one east-column flop on a west-edge leaf 236 um away, 100 ps late after clock-net repair buffered the wire. The clock-tree stage now moves every ungated register whose clock net is not a leaf net to the nearest leaf net; on the trial's database it moved exactly that flop, and on this pass's it moved none.
- Detailed placement builds the pass-through clear tree before repair, with a buffer for each group of at most 24 gates and a driver for each group of buffers, in place of splitting the nets that repair left.
- The three sites of padding beside clock tree cells are taken out again, since they did not reduce the clock shapes off M5 to M7.

Hold at FF
==========

Both hold misses end on write-data pins of stack banks (``g_bank[2]`` ``wdata_in[2]``, -6.0 ps, and ``g_bank[1]`` ``wdata_in[53]``, -5.5 ps on the first ECO step's database). The launching flop is clocked at 140.1 ps and the bank's write clock at 179.4 ps, and the macro asks 50 ps of hold, against two cells of logic (a NOR2 and an AO21, 35 ps). A trial of a hold step for the ECO stage's second step, which gives the cells of each failing path a slower flavour where setup allows, swapped nothing on this database, because both paths are already in the slowest flavour that the flow loads. It was dropped; the fix needs a delay cell at the pin, which the first step's hold repair can insert with more margin, or a bank clock nearer the registers' mean.
