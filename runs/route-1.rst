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

The stage now lists layer misses and leaves them to the rule check on the routed database (make check-rules), stopping only on overflow or antenna nets, so that the pass could go on to detailed routing. This database went on unchanged.

Detailed routing
================

The router took 5,074 s at eight threads. It left 29,190 violations after its first iteration and 4,441 after the second, and none at the end. From reports/detail_route.txt:

::

    router violations: 0 (detail_route_drc.rpt)
    trunk wires below M5 away from the net's pins: 126
    wire shapes on M6 and M7: 41708, on a reserved track: 0

    timing with extracted parasitics
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS             -677.6       -15.39          -4.2        -6.4
      TT             -262.9        -1.64          -0.0        -0.0
      FF              -24.4        -0.04          -1.0        -1.0

The 126 trunk wires below M5 grew from the 14 guide shapes of global routing. The clock arrival spread of ``clk_core`` was 66.4, 56.4 and 52.0 ps at SS, TT and FF, within the 80 ps limit.

ECO stage
=========

The ECO stage (flow/eco.tcl) ran repair_design, setup repair capped at 300 iterations and hold repair with a 10 ps margin on the routed database, then routed the 922 changed nets again with no router violation. It made timing worse:

::

    cells added or resized: 425
    timing after the fixes (setup capped at 300 iterations, hold margin 10 ps), extracted
      corner   setup_wns_ps setup_tns_ns   hold_wns_ps hold_tns_ps
      SS            -1057.7       -30.68          14.7         0.0
      TT             -581.1        -4.13          15.6         0.0
      FF             -327.9        -0.37          -7.8        -7.8

The worst path after it runs through ``wire7484`` and ``load_slew7486``, both HB1xp67 delay cells that repair_design chose as wire and slew buffers, since the HB cells were allowed for every repair. ``wire7484`` drives 42.1 fF against its 23.0 fF limit with 821 ps of slew. Setup repair had reached +0.09 ps before hold repair and the legalization of its 130 buffers (40.6 um of displacement), so the ECO's own order also cost slack.

Finish and sign-off
===================

Finish placed 493,273 fillers and wrote the GDS in 642 s, with timing unchanged. The full sign-off run on this database, in both modes (``signoff run signoff/voxelizer.toml --record``, 1,908 s), ended ``SIGNOFF FAIL``: 23 checks passed, and structure, ir, slack, clocks and electrical failed.

::

    FAIL  structure    4 of 6 items passed
            fail constant_output: 13 constant outputs not listed under [[allow]] ...
            fail unread_input: 2 unread inputs not listed under [[allow]] ...: in_data[120], in_data[121]
    FAIL  electrical   0 of 13 items passed
            fail slew/func/SS: 11614 pins over; worst u_job_setup.g_result[7].u_gate.u_icg/SE 400 ns (at most 0.32) ...
            fail capacitance/func/SS: 7 pins over; worst wire7484/Y 42.11 fF (at most 23.04) ...
            fail port_buffers: 13 ports meet logic with no buffer or pad between: in_data[122], in_data[123], in_ready, in_valid, out_ready and 8 more
    FAIL  slack        28 of 36 items passed
            fail setup/func/SS: -1.0577 ns (at least 0), u_ingress.beat_kind_q[0]$_DFF_P_/QN to u_desc_queue.u_ram.u_macro/wd_in[116]; 222 of 23738 endpoints miss, by 30.55 ns in all
            fail output_setup/func/SS: -0.12691 ns (at least 0), u_sync_core.reset$_DFF_P_/QN to out_valid; 1 of 341 endpoints miss
            fail hold/func/FF: -0.00779 ns (at least 0), ... to u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro/wdata_in[1]
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 8.1603 % (at most 3), 57.1 mV at u_traversal.u_frame_stack.g_bank[3].u_ram.u_macro (198.396, 132.096)
            fail drop/VSS: 7.6654 % (at most 3), 53.7 mV at u_traversal.u_frame_stack.g_bank[2].u_ram.u_macro (190.036, 131.712)
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 77.541 ps (at most 60), u_ingress.rotation_q[69]$_DFF_P_/CLK; 42 of 11312 pins over
    PASS  lvs, drc, routing, equiv, gatesim, crossings, coverage, mutants, bench, power, corners, parasitics, sdc, ...
    SIGNOFF FAIL voxelizer (not signed off): 23 passed; failed: structure, ir, slack, clocks, electrical

The shift mode failed the same electrical items and the same hold path (-7.8 ps at FF); its setup passed. runs/signoff.csv holds the run's recorded figures (power 123.0 mW, wire length 668,197 um, 48,158 timed endpoints).

Diagnosis
=========

- Structure: bits 60:56 and 39:32 of every output beat are 0 and input bits 121:120 are reserved by the interface specification. They are now listed under [[allow]] with that reason, and the structure check passed 7 of 7 on the same netlist.
- Slew on 11,500 scan-enable pins: the flow read the functional constraints, whose case analysis holds ``scan_en`` at 0, and repair skipped a constant net, so ``scan_en`` reached every SE pin unbuffered. The flow now leaves it free, as the shift paths also need hold repair.
- Port buffers: the flow had no buffer_ports step. Detailed placement now buffers every data port.
- Capacitance and the ECO's loss: the HB delay cells are now allowed for hold repair alone.
- Setup: 135 of the 222 failing endpoints at SS are the descriptor-queue macro's pins, fed from the ingress beat decode. The RTL now registers the macro's write port.
- ``out_valid``: the core reset synchronizer sat at the north edge beside its pin, and its wire to the ``out_valid`` gate at the south edge took 266.8 ps through one BUFx16f. Its cells are now held in a small region 40% of the way from ``out_valid`` to ``in_ready``, and the pass-through reset's between the two pass-through columns.
- Clock slew at TT: the 42 pins are the leaves of the ingress beat and rotation clock gates in the crowded ingress channel (36 pins on five nets) and six SRAM clock pins, each driven by its buffer from 43 um away. The SRAM buffers now stand at their pins.
- IR drop: the worst nodes are the SRAM macros, 24 mV below the cells beside them, while the average drop is 3.4 mV. The cause and the grid that followed are in runs/grid-2.rst.
- Hold at FF: one frame-stack macro data pin, 7.8 ps short.
