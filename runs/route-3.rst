==========================
Third routing pass
==========================

The third pass runs the frozen RTL (4e46df5) under make at eight threads, in a build folder of its own, with the flow of commit dbede9c: the power grid with the small macros' own straps (runs/grid-2.rst), only the HB delay cells barred in detailed placement, ``scan_en`` freed only for detailed placement's electrical repair and held at 0 by the functional constraints everywhere else, and the SRAM clock buffers of commit ca86cf7 (runs/route-2.rst). Commit a434683 changed only a comment in flow/detail_place.tcl.

Power grid
==========

The grid stage passed its own checks on the frozen floorplan (no shape within spacing of a reserved track, no unconnected supply pin, check_power_grid on both nets). Sign-off's IR check has not run on it.

Placement
=========

Detailed placement buffered the ports (418 inputs, since ``scan_en`` is under case analysis when buffer_ports runs, and 341 outputs) and, with the enable free, the scan-enable net among 829 nets with 3,300 buffers. Setup repair closed before legalization:

::

    [INFO RSZ-0094] Found 1548 endpoints with setup violations.
        final |      15 |    2867 |      475 |     44 |   363 |    +0.4% |    0.093 |    -1130.0 |        0.0 |      0 | ...

    wns max -13.51
    tns max -145.34

After legalization the worst setup slack was -13.5 ps at SS with 42 endpoints failing, against -43.9 ps in the first pass and -77.8 ps in the second. The worst paths are the loop's bounds (-13.5 ps) and the scheduler's tickets (-7.8 ps, 31 endpoints); ``out_valid`` from the moved core synchronizer has +15.0 ps.

Clock trees
===========

The stage took 937 s (reports/cts.txt, placement parasitics):

::

    clock arrival after repair (ps)
      clock      corner    min_ps    max_ps spread_ps   mean_ps port_offset_ps   beyond
      clk_core   SS         203.8     269.7      65.9     235.9         -27.6        0
      clk_core   TT         158.5     223.5      64.9     185.7         -23.2        0
      clk_core   FF         134.6     199.2      64.6     159.2         -20.9        0
      clk_fabric SS         192.1     214.7      22.6     202.6          12.1        0

    timing after repair, before legalization (setup capped at 1500 iterations, hold margin 10 ps)
      SS               -2.6        -0.00          22.7         0.0
    timing after repair and legalization
      SS             -100.7        -0.38          17.1         0.0
      TT               75.9         0.00          12.5         0.0
      FF              166.4         0.00           4.5         0.0

    [INFO RSZ-0032] Inserted 3442 hold buffers.
    max displacement           44.0 u

The tree meets the skew and insertion limits at every corner on this estimate. Setup reached -2.6 ps before the hold buffers were legalized, and -100.7 ps after, with cells moved up to 44.0 um, the pattern of every clock-tree run so far. Of the 3,442 hold buffers, 1,585 drive SI pins, 435 drive pins of the 64x256 RAMs, 13 the register files and 1 a 256x32 RAM; 138 drive another hold buffer and the rest drive logic. They gather in 20 um bins along the west edge (385 at x 0 to 20 um, y 120 to 140 um, and 223 above), where the west pass-through column and the descriptor-queue macro stand (in the trial of runs/route-2.rst, 122 of the hold buffers there drove SI pins of ``u_map.stage``), and at the spine channel's mouth (387 at x 100 to 120 um, y 120 to 140 um). The SI pins' hold checks stay timed with ``scan_en`` held at 0, so the scan chains need them in every run. Every one of them sits between flops on different leaf nets of the clock tree, as a trace of the chains on the stage's database shows:

::

    SI paths with hold buffers: launch and capture on the same clock net 0, on different nets 1586
    SI paths without: same net 4142, different nets 5649; other drivers 104

Chains stitched by location before the tree cross leaf clusters, whose arrivals differ by up to the tree's spread, and only such crossings needed buffers.

What it calls for
=================

- Room for hold buffers where they gather: the west pass-through column and the spine channel's mouth, for example a lower placement density there, so that legalization does not throw cells 44 um.
- Scan chains reordered after the tree by leaf cluster, so that consecutive flops share a clock net where they can; 4,142 SI paths within one leaf net needed no buffer.

Trial: scan chains in leaf order
================================

The clock-tree stage of commit a35a2a3 reorders each chain after the tree is built: it keeps the chain's flops, its first and its last, and takes the rest a leaf net at a time, nets and flops in nearest-neighbour order. Run on the third pass's placed database at four threads:

::

    scan chains reordered over 1978 leaf groups
    [INFO RSZ-0032] Inserted 2379 hold buffers.
    max displacement           43.3 u

    timing after repair, before legalization
      SS               -1.7        -0.00          22.7         0.0
    timing after repair and legalization
      SS             -257.3        -3.08          22.7         0.0
      FF              179.4         0.00           9.0         0.0

The hold buffers fell from 3,442 to 2,379, and those driving SI pins from 1,585 to 222; 449 drive pins of the 64x256 RAMs. The spread of the tree is unchanged (65.9 ps at SS). Legalization still moved cells up to 43.3 um and took setup from -1.7 to -257.3 ps, so the room for hold buffers at the crowded channels remains the open fix. The scan shift simulation passed on the stage's netlist (``SCAN SHIFT PASS: 16 chains``, tb/scan/scan_sim.sh on the netlist written by tb/scan/write_netlist.tcl).

Global routing
==============

The first route left 484 tracks of overflow after its 30 congestion iterations (33:58), against none in the first pass, 289 of them on M6. 354 of the 396 congested gcells lie between x = 40 and 80 um above y = 120 um, over the east part of the descriptor-queue macro, the ingress channel and the west edge of the lower job-table macro, which the registered write port of the descriptor queue (162 data flops and their hold buffers at the macro's pins) has filled further.

Repair at global routing did not converge, and the stage was stopped by hand during hold repair, so it wrote no report. The stage's log (logs/global_route.log):

::

    [INFO RSZ-0094] Found 601 endpoints with setup violations.
           0* | ... | -913.998 |   -31546.4 |   -77808.2 |    601 | u_desc_queue.u_ram.u_macro/wd_in[99]
        final | ... | -686.167 |   -17882.6 |   -46374.4 |    303 | u_desc_queue.write_data_q\[76\]$_DFF_P_/D
    [INFO RSZ-0046] Found 320 endpoints with hold violations.
            0 | ... | -293.119 | -4722.232 | u_ingress.beat_payload_q[14]$_DFF_P_/SI
          310 | ... | -247.666 | -1478.834 | u_ingress.beat_kind_q[2]$_DFF_P_/SI

With global-route parasitics the worst setup path is now the registered write port itself, from its flops to the descriptor-queue macro's data pins (-914 ps before repair), and its inputs (-686 ps after). Both ends sit in the overflowed region over the descriptor-queue macro and the ingress channel, so the routes there detour. Hold repair stopped moving at -247.7 ps on SI pins of the ingress beat registers, which lie in the same region. The registered write port moved the worst paths but did not remove them: the ingress channel's area and routing capacity, rather than the logic depth, limit this corner of the block. The next floorplan change is room there, by a wider channel or by moving the descriptor queue's macro, judged at placement and global routing.
