=======================
Lousada-VOX integration
=======================

The voxelizer is delivered as a hard block, ``voxelizer``, built flat in ASAP7 with ten SRAM macros. The chip carries four instances in one row from west to east. Jobs enter at the north edge, records leave at the south edge, and the map-update bus crosses the block from west to east on a separate clock, from one instance to the next. The behaviour at the ports is given in *Lousada-VOX interface*.

Figures named as from the fourth pass come from the fourth routing pass with its two-step ECO stage (fourth pass, flow 65d218e). The fifth pass has the new outline, which moves the pins slightly, so its figures stand in a separate column (fifth pass, commit 1413a28).

Outline
=======

The block is a rectangle with the long side west to east, north up. Its origin is the lower-left corner of the die, and the core stands 1.08 um inside each die edge. Standard-cell rows are 0.270 um high on sites of 0.054 um. The outline is fixed by the floorplan stage at 4,433 sites by 554 row heights for the die, within the outline goal of 35,800 to 35,900 um2.

.. list-table::
   :header-rows: 1

   * - outline
     - fourth pass, flow 65d218e
     - fifth pass
   * - die, width by height (um)
     - 238.788 by 150.120
     - 239.382 by 149.580
   * - die area (um2)
     - 35,846.9
     - 35,806.8
   * - core, width by height (um)
     - 236.628 by 147.960
     - 237.222 by 147.420
   * - core, lower-left and upper-right corner (um)
     - (1.080, 1.080), (237.708, 149.040)
     - (1.080, 1.080), (238.302, 148.500)
   * - cells and macros in the core
     - 52.0%
     - 51.8% (floorplan stage)

.. figure:: images/voxelizer.png

   Routed block of the fifth pass (commit 1413a28), drawn from its DEF by flow/readme_picture.py (``make readme-picture``). The eight front macros stand along the north edge and the leaf-queue pair on the south edge. Cells are coloured by unit. Flat synthesis keeps the traversal's sub-unit names on its registers only, so most of its gates are shown as one group. The lines are the clock nets above the leaf level on M5 to M7.

Pins
====

Signal pins on the north and south edges are on M5, the clock and reset pins of the west edge on M4, and the map bus on M6. Pins on M5 are 0.024 by 0.084 um, pins on M4 0.084 by 0.024 um, and the map pins 0.200 by 0.032 um, each touching its die edge. The fifth pass places the pins by the same method, in the same regions and on the same layers, so only their coordinates move.

.. list-table::
   :header-rows: 1

   * - pins
     - region
   * - ``in_*``
     - north edge, west of the job table's low macro
   * - ``clk_core``, ``rst_core_n``
     - north edge, within 5 um of the spine channel's axis
   * - ``scan_*``
     - north edge, east of the job table's high macro
   * - ``out_*``
     - south edge, within 20 um of the leaf-queue pair
   * - ``clk_fabric``, ``rst_fabric_n``
     - west edge, 2 to 10 um below the north macro row
   * - ``map_in``, ``map_out``
     - west and east edge, beside the north macro row

The positions below are pin centres (fourth pass, flow 65d218e), x along the north and south edges and y along the west and east edges.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - position (um)
   * - ``in_data[127:0]``
     - north
     - M5
     - x 50.412 to 62.796
   * - ``in_valid``
     - north
     - M5
     - x 50.700
   * - ``in_ready``
     - north
     - M5
     - x 61.068
   * - ``clk_core``
     - north
     - M5
     - x 113.004
   * - ``rst_core_n``
     - north
     - M5
     - x 113.100
   * - ``scan_out[15:0]``
     - north
     - M5
     - x 120.108 to 121.548
   * - ``scan_en``
     - north
     - M5
     - x 121.644
   * - ``scan_in[15:0]``
     - north
     - M5
     - x 236.556 to 237.996
   * - ``out_data[63:0]``
     - south
     - M5
     - x 116.268 to 122.508
   * - ``out_ready``
     - south
     - M5
     - x 118.188
   * - ``out_valid``
     - south
     - M5
     - x 121.836
   * - ``rst_fabric_n``
     - west
     - M4
     - y 92.268
   * - ``clk_fabric``
     - west
     - M4
     - y 92.364
   * - ``map_in[271:0]``
     - west
     - M6
     - y 103.888 to 147.280
   * - ``map_out[271:0]``
     - east
     - M6
     - y 103.888 to 147.280
   * - ``VDD``, ``VSS``
     - over the block
     - M9
     - straps across the block (*Power*)

Map bus between instances
-------------------------

Bit ``i`` of ``map_out`` stands on the same M6 track as bit ``i`` of ``map_in``, and both buses rise with the bit number from south to north. Instances placed side by side in the same orientation and at the same y meet bit for bit, each ``map_out`` facing its eastern neighbour's ``map_in`` in that neighbour's bit order. The bits use the second and fourth track of each group of five M6 tracks, so no map pin lies on a reserved track. A mirrored instance would reverse either the bus's edges or its bit order. The die width is not a whole number of track pitches, so instances on the track grid stand a fraction of a pitch apart, and each bit is joined by a short straight M6 wire on its track.

Each instance delays the bus by two ``clk_fabric`` cycles, so a row of four delays it by eight. The path between two instances runs from one block's output flops to the next block's first stage, and the chip's timing run checks it with the blocks' Liberty views.

Reserved tracks
===============

Every fifth M6 track and every third M7 track across the block are reserved for the chip. They are counted from the first track of each layer at the die's lower-left corner. M6 runs horizontally on a 0.064 um pitch from y = 0.016 um, so its reserved tracks stand at y = 0.016 + 0.320 k um. M7 runs vertically on a 0.064 um pitch from x = 0.016 um, so its reserved tracks stand at x = 0.016 + 0.192 k um. An instance's origin must sit on the chip's M6 and M7 track grid so that these tracks are chip tracks.

No block wire and no grid shape lies on a reserved track or within spacing of one. The flow blocks the reserved tracks across the die during routing, and the grid stage fails if one of its shapes comes too close.

.. list-table::
   :header-rows: 1

   * - reserved tracks
     - fourth pass, flow 65d218e
     - fifth pass
   * - M6
     - 470 of 2,346
     - 468 of 2,337
   * - M7
     - 1,244 of 3,731
     - 1,247 of 3,740
   * - signal and clock shapes on M6 and M7 on or near a reserved track
     - 0 of 26,318
     - 0 of 22,765
   * - grid shapes on M6 and M7 on or near a reserved track
     - 0 of 16,568
     - 0 of 16,612

The abstract leaves each reserved track open across the block, as wide as the wire plus the layer's minimum spacing on both sides, and covers the rest of M6 and M7 (*Views*). The abstract of the fourth pass differs. It covers each layer from M1 to M9 over the whole outline (``write_abstract_lef -bloat_occupied_layers``), the reserved tracks included, so a chip router reading it leaves them unused.

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains and no switches. Signals route on M2 to M7 only, and M8 and M9 carry power alone. The supply pins are the M9 straps in the DEF, and the abstract gives the M8 and M9 straps as pins with no obstruction on either layer. The chip's grid connects to them.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - repeat of each net (um)
     - placement
   * - M1, M2
     - horizontal
     - 0.018
     - 0.540
     - rails on the row boundaries
   * - M5
     - vertical
     - 0.120
     - 3.072
     - midway between two reserved M7 tracks, closer together over the register files and the leaf-queue macros
   * - M8
     - horizontal
     - 1.000
     - 10.240
     - on the M6 track two above a reserved one
   * - M9
     - vertical
     - 1.600
     - 20.000
     - ``VSS`` and ``VDD`` alternate 10 um apart, the supply pins

The macros' supply pins are M4 bars, reached from the M5 straps. The M5 to M8 connections are single-cut stacks that land between reserved tracks. One more ``VDD`` M8 strap stands at least half a micron inside the core's north edge, on the same period, since the last regular strap ends about 9 um below that edge (*Lousada-VOX design plan*, section *Routing and power*). In the fourth pass the M9 straps stand at x = 3.08 + 20 k um (``VSS``) and x = 13.08 + 20 k um (``VDD``), 12 of each, and run from y = 1.071 to 149.049 um.

The block's static IR drop, counted from its M9 pins to the cells, is held to 3% of the supply on each rail. The chip's drop up to those pins adds to it, so the chip budgets its grid for the sum at the block's cells.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth pass, flow 65d218e, sign-off run
     - fifth pass
   * - static IR drop, ``VDD``
     - 2.01% (14 mV), estimate
     - 1.79% (12.6 mV), estimate
   * - static IR drop, ``VSS``
     - 2.61% (18.2 mV), estimate
     - 2.63% (18.4 mV), estimate
   * - power on the ``+test=workload`` activity
     - 123.6 mW, estimate
     - 123.5 mW, estimate

Clocks
======

Both clocks are ideal at their pins and are built into trees inside the block, one for each clock. The trees' levels above the leaf buffers route on M5 to M7. The two clocks are asynchronous to each other, and no signal crosses between them.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period, functional (ps)
     - period, shift (ps)
     - uncertainty, setup (ps)
     - uncertainty, hold (ps)
   * - ``clk_core``
     - north, M5
     - 909
     - 10,000
     - 25
     - 8
   * - ``clk_fabric``
     - west, M4
     - 1,000
     - 10,000
     - 30
     - 8

Insertion delay is the arrival at the latest register or macro clock pin, and skew the spread from the earliest to the latest. The limits are 80 ps of skew and 350 ps of insertion delay at each corner. The figures below are the project's clock check (``make check-clocks``) on the routed wires and come from the fourth and the fifth pass.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - insertion delay (ps), fourth pass, flow 65d218e
     - skew (ps), fourth pass, flow 65d218e
     - insertion delay and skew (ps), fifth pass
   * - ``clk_core``
     - SS
     - 296.0
     - 77.9
     - 283.4 and 67.9
   * - ``clk_core``
     - TT
     - 237.8
     - 67.5
     - 219.6 and 51.6
   * - ``clk_core``
     - FF
     - 207.9
     - 63.2
     - 190.9 and 48.5
   * - ``clk_fabric``
     - SS
     - 239.4
     - 79.4
     - 250.3 and 39.0
   * - ``clk_fabric``
     - TT
     - 210.3
     - 79.4
     - 215.7 and 39.1
   * - ``clk_fabric``
     - FF
     - 198.6
     - 83.0, over the limit
     - 201.3 and 41.0

Each Liberty view carries its corner's insertion delay as the clock pins' minimum and maximum clock-tree path, with no source latency, and the chip balances its tree against those figures.

Port budgets
============

Each input and output delay counts from the clock edge as it arrives at the block's registers, not at the clock pin. The reference is the register whose arrival lies nearest the mean arrival of the clock's registers at each corner, named with ``-reference_pin`` in the SDC view. The budgets therefore hold for chip registers clocked at the same time as the block's registers, with the chip's tree balanced against the insertion delay of *Clocks*. The minimum delay of each port is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max (ps)
     - output delay, max (ps)
   * - ``in_valid``, ``in_data``, ``in_ready``
     - ``clk_core``
     - 365
     - 365
   * - ``out_ready``, ``out_valid``, ``out_data``
     - ``clk_core``
     - 455
     - 455
   * - ``map_in``, ``map_out``
     - ``clk_fabric``
     - 450
     - 450
   * - ``scan_in[13:0]``, ``scan_out[13:0]``, ``scan_en``
     - ``clk_core``
     - 363.6 (40% of the period)
     - 363.6
   * - ``scan_in[15:14]``, ``scan_out[15:14]``, ``scan_en``
     - ``clk_fabric``
     - 400 (40% of the period)
     - 400

These are the functional mode (constraints/func.sdc), in which ``scan_en`` is held at 0. In shift mode (constraints/shift.sdc) each port has 4,000 ps, 40% of the shift period, on its clock, with ``scan_en`` timed on both. In both modes the constraints drive each input from a ``BUFx2_ASAP7_75t_L`` and load each output with 5 fF. The timing derates are 0.95 early and 1.05 late on cells and wires.

Resets
======

Each reset is asynchronous at its pin and reaches only a two-flop synchronizer on its clock, which asserts and releases the reset inside the block. The chip needs no timing between a reset edge and the clock. The wire from the pin to the synchronizer is bounded to one period of that clock, with no hold check. Both clocks must run while their reset is low, and the two resets may be asserted together in any order. What each reset clears is given in *Lousada-VOX interface*, section *Resets*.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - pin to synchronizer, max (ps)
   * - ``rst_core_n``
     - ``clk_core``
     - low across 4 rising edges of ``clk_core``
     - 909
   * - ``rst_fabric_n``
     - ``clk_fabric``
     - low across 4 rising edges of ``clk_fabric``
     - 1,000

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted while ``scan_en`` is high. There is no test-mode pin. The scan flops have only an inverted output, so a chain with an odd number of flops returns its input inverted at ``scan_out``.

While ``scan_en`` is high, the scan flops take their scan inputs and the clock gates' test enable keeps the gated clocks running. From the fifth pass's RTL on, ``scan_en`` also holds the SRAM macros' chip and write enables off, so shifting neither reads nor writes a macro. In the fourth pass's netlist the macro enables still follow the shifted requests. The macros are not on the chains.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops, fourth pass
     - inverting, fourth pass
     - flops and inversion, fifth pass
   * - 0 to 5, 7 to 13
     - ``clk_core``
     - 781 each
     - yes
     - 781 each, inverting
   * - 6
     - ``clk_core``
     - 782
     - no
     - 782, not inverting
   * - 14, 15
     - ``clk_fabric``
     - 273 each
     - yes
     - 273 each, inverting

The fourth pass has 11,481 scan flops. Chains are stitched by location after global placement and reordered within each chain after the clock tree is built, so their members change from run to run. The stitch stage's chain report gives each chain's length, and the chain trace of the scan shift simulation (``make scan-sim``) its inversion.

Views
=====

``make views`` writes the hand-off views into build/flow/views from the routed database of the finish stage. Each Liberty view is written in a separate OpenROAD session, since with several corners loaded the fast view took the slow delays.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``voxelizer.gds``
     - the finish stage's GDS, with the standard-cell layouts merged and the ten SRAM cells left empty
   * - abstract
     - ``voxelizer.lef``
     - flow/abstract.tcl, from the tool's abstract: signal pins as in *Pins*, M1 to M5 covered over the outline, M6 and M7 covered except on the reserved tracks, and the M8 and M9 straps as ``VDD`` and ``VSS`` pins with no cover. The M6 and M7 cover carries a design-rule width of one wire (0.032 um), so that a chip wire on a reserved track keeps only the minimum spacing from it. ``make check-abstract`` counts the reserved tracks left open
   * - timing, SS, TT and FF
     - ``voxelizer_SS.lib``, ``voxelizer_TT.lib``, ``voxelizer_FF.lib``
     - ``write_timing_model`` on the functional constraints and the extracted parasitics, one corner a session, with the tree's insertion delay and no source latency, ports undriven
   * - clock report, SS, TT and FF
     - ``voxelizer_SS_clocks.txt``, ``voxelizer_TT_clocks.txt``, ``voxelizer_FF_clocks.txt``
     - the mean and latest clock arrival of each clock's registers in the timing view's session
   * - netlist
     - ``voxelizer.v``
     - ``write_verilog`` without the physical-only cells
   * - parasitics
     - ``voxelizer.spef``
     - extracted once from the routed wires with the kit's single extraction model, so it serves all three corners
   * - constraints, functional mode
     - ``voxelizer_func.sdc``
     - ``write_sdc`` of constraints/func.sdc after the tree is built, with the port budgets referenced to a register as in *Port budgets*
   * - constraints, shift mode
     - ``voxelizer_shift.sdc``
     - ``write_sdc`` of constraints/shift.sdc in a session of its own, on the same parasitics

The written constraints hold the reference registers by name, so the chip's tools read them without the sign-off command's clock-arrival procedures that the source constraints use.

Estimates from the SRAM models
==============================

The three SRAM masters (``fakeram7_64x256``, ``fakeregfile_128x64`` and ``fakeram7_256x32``) have a typical Liberty view only and an abstract layout only. The flow reads the typical view at SS, TT and FF alike and derates the macros' cell delays by 10% (0.90 early, 1.10 late) where the standard cells get 5%. The following rest on these models and are estimates:

- the timing of paths through a macro at SS and FF, and the arcs of the block's Liberty views whose paths pass a macro
- the IR drop and power figures, which add each macro's power from the specification (6 mW for a ``fakeram7_64x256``, 3 mW for a ``fakeregfile_128x64`` or a ``fakeram7_256x32``) to its Liberty power
- the block's DRC and LVS, which see the macros as abstracts, since the GDS view holds empty macro cells and the chip's stream-out must merge the real macro layouts

The clock figures count the macro clock pins as sinks, with the pin loads of the typical view at each corner.
