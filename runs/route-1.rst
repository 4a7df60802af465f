==========================
First routing pass
==========================

The first pass to GDS ran the committed stage scripts by hand, stage by stage, on the clock-tree database of runs/cts-3.rst (trial 2's fifth placement, RTL daad15c), in a build folder of its own: global routing at seven threads, every later stage at eight. Make was not used for these stages, so no stamp records them; a clean ``make signoff`` rebuilds them at eight threads and has not been run in full.

Global routing
==============

The first attempt ran the stage as it was then written: the router read no constraints before its first route and reported ``[INFO GRT-0019] Found 0 clock nets``, so nothing held the tree trunks to M5-M7. It was stopped after its first route, which itself was useful: with the routing stages' layer derating (0.25 on M2-M4, 0.10 on M5-M7) the design routed with no overflow after 24 of the 30 congestion iterations, where the placement estimate (0.25 on every layer) had left 621 tracks at the spine channel's mouth.

With the constraints read first (flow/global_route.tcl), the router found 964 clock nets. The stage's report (reports/global_route.txt, global-route parasitics):

::

    overflow after the first route: 0 tracks
    overflow after repair: 0 tracks
    clock trunk nets: 262, leaf nets: 702
    trunk guides below M5 away from the net's pins: 14

    timing with global-route parasitics, before repair
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS             -380.7       -27.37          12.3         0.0
      TT              -91.1        -0.19           0.6         0.0
      FF               62.6         0.00         -13.0      -841.1

    timing after repair (setup capped at 500 iterations, hold margin 10 ps)
      SS             -625.7       -13.46          16.8         0.0
      TT             -218.1        -1.32          14.7         0.0
      FF              -18.5        -0.02          -4.0        -4.0

    run time 3387 s

The repair's own lines show where the damage came from:

::

    final |  16 | 1842 | 135 | 14 | 116 | +0.1% | -55.682 | ... u_traversal.u_scheduler.g_slot\[3\].ticket\[10\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 459 hold buffers.
    max displacement           41.3 u

Setup repair ended at -55.7 ps. Hold repair then added 459 buffers, and legalizing them moved cells up to 41.3 um; the worst path afterwards (-625.7 ps at SS) runs from ``u_ingress.beat_payload_q[17]`` to ``u_desc_queue.u_ram.u_macro/addr_in[4]`` through three hold buffers (HB3xp67 and HB4xp67, 87 to 184 ps each at SS) and cells that alternate between x = 16.9 um, west of the descriptor-queue macro, and x = 55 to 60 um in the ingress channel, with two at x = 99 um in the spine channel.

Diagnosis
=========

- The descriptor-queue SRAM's inputs need 50 ps of hold at every corner (its Liberty has one table for all corners), so hold repair buffers them for the fast corner, where a flop feeds them almost directly. The same pins end long paths from the ingress beat decode through the address and write-enable selection in ``descriptor_queue``, and each buffer costs two to three times its fast-corner delay at SS. Hold repair did not keep SS setup: before it, setup stood at -55.7 ps.
- The ingress channel has no room left for these buffers, so legalization throws cells out of it, as in runs/cts-3.rst. Widening the channel cost more in global placement than it saved (runs/trial-2f.rst).
- The reset of ``clk_fabric`` reaches the east pass-through column across the whole die (-97.9 ps on ``u_map.map_out[227]``, through a NOR2 at the west edge and three wire buffers).
- The 14 guide shapes below M5 belong to two trunk nets (a root net above the spine channel and a gated egress clock); they are listed in reports/global_route_layers.txt.

What this pass does with it
===========================

The stage now lists layer misses and leaves them to the rule check on the routed database (make check-rules), stopping only on overflow or antenna nets, so that the pass could go on to detailed routing; this database went on unchanged. The fixes belong to the next pass: registering the descriptor queue's SRAM inputs, so that their hold buffers stand on short paths; room for hold buffers at the ingress channel; and a local copy of the pass-through reset for the east column.
