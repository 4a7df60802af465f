===========================================
Trial 1: first global placement, eight lanes
===========================================

The first full-size netlist (commit 3d97a8f, ``LANES`` = 8) was taken through synthesis, scan swap, floorplan, power grid and timing-driven global placement at four threads, with no timing repair, and timed at SS with the functional constraints and placement parasitics.

Size
====

Synthesis gave 81,408 cells and 9,916 um2 of standard cells, against a plan of 48,000. The traversal unit holds 66,353 of them, job setup 6,084 and everything else under 9,000.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - traversal (scheduler, loop datapath, eight lanes, write-back)
     - 66,353
     - 7,898
   * - job setup with the multiplier
     - 6,084
     - 808
   * - leaf queue
     - 2,723
     - 324
   * - egress
     - 2,070
     - 313
   * - pass-through
     - 1,693
     - 252
   * - configuration registers
     - 1,433
     - 174
   * - ingress, descriptor queue, slot ring, synchronizers
     - 1,029
     - 145

A 4-lane build of the traversal unit, which keeps the 7-cycle loop by running the two octant halves in successive cycles, synthesized to 72,450 cells in the unit alone against 67,724 for eight lanes, because each lane then needs a carry-save stage, operand multiplexers and a wider adder per axis. Eight lanes is therefore the build nearest the planned size, and the planned size is corrected to about 81,000 synthesized cells rather than padded or cut.

Floorplan
=========

The core came out at 231.8 by 145.0 um (1.599:1), sized from the synthesized cells with scan plus the macros at 52%. The north row of eight macros fits with its channels (the row is 190.6 um wide including channels in 231.8 um), the leaf-queue pair stands on the south edge, and the project's floorplan check passed on the placed database. Utilization after global placement, with the placer's timing-driven resizing, was 53.1%.

Timing
======

::

  check_setup: clean
  worst setup slack -304.9 ps, total negative slack -192719.3 ps
  worst hold slack -7.9 ps (before hold repair)

.. list-table::
   :header-rows: 1

   * - endpoint unit
     - worst slack (ps)
     - start
   * - scheduler (IS)
     - -304.9
     - slot ring, oldest-slot register
   * - frame stack read address (IS to RD)
     - -246.4
     - slot ring, oldest-slot register
   * - job table address (IS to RD)
     - -235.5
     - slot ring, oldest-slot register
   * - leaf queue, slot ring, egress
     - -184 to -176
     - slot ring, oldest-slot register
   * - loop datapath (RD to DS)
     - -159.6
     - shifted rotation entries
   * - job setup
     - -49.8
     - multiplier operand
   * - lanes (LA, LC)
     - +29.1
     -

Diagnosis
=========

Every worst path but one starts at the oldest-slot register of the slot ring. It is decoded and fans out across the twelve slot states, the priority pick and the macro address multiplexers in the same cycle, through 23 levels, with an INVx1 driving 29 fF at 319 ps of slew that global placement does not repair. The loop datapath path from the shifted rotation entries into the norm sum of DS is the second structure. The lanes meet timing with margin.

Planned fix, in this order: register the one-hot age order of the slots a cycle ahead of the pick (it changes only when a response ends), so that IS no longer decodes the oldest slot; then electrical repair and timing repair after placement, which the flow's detailed placement stage runs. The -45 ps target of the trial netlist is not met by this run.

Not run here: electrical and timing repair, clock tree, routing.

Second run: scan stitching and detailed placement
=================================================

The same netlist went through the project's own flow (``make detail_place`` at eight threads, flow scripts of commit f90c7d4): global placement in 845 s, 16 scan chains stitched by location (14 on ``clk_core``, 2 on ``clk_fabric``, 723 or 724 flops each on the core), then electrical repair (31 slew violations, 58 buffers inserted, 13 cells resized), legal detailed placement and the supply check. Timing repair was not run.

::

  wns max -260.86
  worst slack min -8.02

.. list-table::
   :header-rows: 1

   * - loop stage
     - endpoint unit
     - worst slack (ps)
     - failing endpoints
     - start
   * - RD
     - frame stack read address
     - -260.9
     - 176
     - synchronized core reset
   * - IS
     - scheduler
     - -200.4
     - 1,159
     - synchronized core reset
   * - RD
     - job table address
     - -131.9
     - 8
     - synchronized core reset
   * - RD, DS, BC
     - loop datapath
     - -62.0
     - 36
     - issue level register
   * - LA, LC
     - lanes
     - +39.4
     - 0
     -

Once the slew of the oldest-slot decode is repaired, the synchronized core reset leads every failing path: one register drives the synchronous clear of about 10,000 flops through a buffer tree and enters the scheduler's next-state and the macro address logic. The fixes are to keep the reset out of the address and issue logic (only control state needs it), to give each unit a registered copy of the reset, and the registered age order of finding 16. The stage table is in runs/trial-1-detail-place-stages.txt, written by flow/detail_place.tcl.
