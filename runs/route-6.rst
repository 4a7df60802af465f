==================
Sixth routing pass
==================

The sixth pass runs commit 8c7083e at twelve threads in one build folder, from synthesis through detailed routing: the restructured ticket logic of the scheduler, the pass-through clear tree built in placement, the clock-tree stage's move of registers off the leaf level, and no padding beside tree cells. It was started to judge these changes on the flow's own stages; the ECO stage, the views and sign-off were not run on it in this record.

Synthesis and floorplan
=======================

The netlist has 84,993 cells after scan with 11,353.3 um2, which fill 51.8% of the frozen core (reports/floorplan.txt). The scan flops are 11,601, 120 more than before, for the registered table head of each slot.

Placement
=========

The clear tree took all 544 column gates, which global placement leaves at the west edge with the synchronizer, in 23 groups of at most 24. Setup repair ended at -2.8 ps at SS on the measured estimates (5 endpoints, reports/detail_place_stages.txt), against -164.5 ps in the fifth pass:

::

    stage     unit                         slack_ps  failing  worst path
    -         u_traversal                      -3.8        2  u_traversal.u_lanes.g_lane[3].u_lane.survive$_DFF_P_/QN -> u_traversal._124967_/D
    IS        u_traversal.u_scheduler          -3.7        8  u_traversal.u_scheduler.g_slot[11].level[0]$_SDFFE_PP0P_/QN -> u_traversal.u_scheduler.g_slot[11].phase[5]$_DFF_P_/D
    -         u_leaf_queue                      1.7        0  u_traversal.u_lanes.g_lane[3].u_lane.survive$_DFF_P_/QN -> u_leaf_queue.has_stored_q[2]$_SDFF_PP0_/D
    RD-DS-BC  u_traversal.u_loop                3.0        0  u_traversal.stage_lane_level[3][0]$_DFF_P_/QN -> u_traversal.u_loop.bound[198]$_DFF_P_/D
    -         u_map                           426.1        0  map_in[107] -> u_map.stage[107]$_SDFF_PP0_/D

The fabric reset's paths to the columns are no longer among the worst: the pass-through's worst endpoint has 426.1 ps. The same placement at three threads, in the trial of the fifth pass's record, gave the same figures.

Clock trees
===========

The tree builder again hung ``u_map.map_out[0]`` on a west-edge leaf, and the stage moved it to the nearest leaf net (reports/cts.txt):

::

    registers moved from off the leaf level to a leaf net: 1
    u_map.map_out\[0\]$_SDFF_PP0_ from net4321 to clknet_leaf_21_clk_fabric

    clock arrival after repair (ps)
      clock      corner    min_ps    max_ps spread_ps   mean_ps port_offset_ps   beyond
      clk_core   SS         204.9     261.1      56.2     236.8         -25.7        0
      clk_fabric SS         199.9     219.4      19.5     207.4          12.0        0
      clk_fabric FF         152.5     173.0      20.4     160.5          12.5        0

Without the move, in the trial, the fabric tree's spread was 108.0 ps at SS. Setup repair after the tree reached +0.2 ps at SS, and hold +4.2 ps at FF.

Global routing
==============

No overflow. On global-route parasitics setup read -38.9 ps at SS before repair and -6.8 ps after it (10 ps margin); hold at FF read -2.0 ps before repair and -16.0 ps (44.5 ps in all) after it, so the setup repair took hold from paths that hold repair then did not restore (reports/global_route.txt).

Detailed routing
================

The router ended with no violation after 2,270 s. Extraction then read -114.7 ps at SS (TNS -8.02 ns) and -8.7 ps of hold at FF, 108 ps of setup lost against the global routes (reports/detail_route.txt):

::

    timing with extracted parasitics
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS             -114.7       -8.02          14.9         0.0
      TT               65.2         0.00           8.6         0.0
      FF              144.1         0.00          -8.7       -19.9

Of the 338 failing endpoints at SS, 169 are in the loop datapath and most of the rest in three of the scheduler's slots, no longer on the ticket paths alone. The worst path shows the cause, in the same class as the pass-through clear nets of the fourth pass: repair had buffered a select net of the loop as a chain of BUFx24, each driving about 100 loads over a long wire, and extraction put 188 ps on the second buffer and 170 ps on the NAND2 after it, which the estimates had passed:

::

    60   62.9   19.7  526.7 v u_traversal._82312_/Y (INVx13_ASAP7_75t_SL)
    97  100.8   55.6  582.3 v wire1410/Y (BUFx24_ASAP7_75t_SL)
    81   77.3  187.9  770.1 v wire1408/Y (BUFx24_ASAP7_75t_SL)
     2    2.4  169.9  940.0 ^ u_traversal._111681_/Y (NAND2x1_ASAP7_75t_L)

The launching flop was also clocked 43 ps after the capturing one (265.0 against 221.6 ps), and the ``clk_core`` spread at SS rose to 75.2 ps on the extracted wires. The next fix belongs in electrical repair: high-fanout nets must leave placement as buffer trees with a bounded load per buffer, as the clear tree now is, rather than as chains of large buffers with a hundred loads each; a fanout bound for the whole design produced chains too (fifth pass's record), so the repair's buffering mode, not only its bound, has to change.
