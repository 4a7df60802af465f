=======================
Lousada-VOX design plan
=======================

Lousada-VOX is the swept-volume voxelizer of a robot motion-planning accelerator. For each job, one oriented bounding box (OBB) that covers a robot link over a trajectory segment, it returns the octree leaves of the workspace that the box may overlap. The chip carries four identical copies. This plan is the block's specification. It is built flat as one level, ``voxelizer``, in ASAP7 at 1.1 GHz with ten SRAM macros. The port-level behavior is in *Lousada-VOX interface*.

Octree
======

The root is a cube of side 2^17 workspace units whose minimum corner is the configured origin. A node at level ``l`` has side 2^(17-l) and half side ``a(l)`` = 2^(16-l). Leaves are at level ``D``, the configured depth (1 to 9), so a leaf at depth 9 has a side of 256 units. A node's child ``o`` (0 to 7) is its octant whose bit 0, 1 and 2 select the upper half in x, y and z. The sign vector of child ``o`` is ``s(o)`` with ``s_m`` = +1 where bit ``m`` is set and -1 otherwise.

Arithmetic
==========

The block runs the separating-axis test between the box and every node that it visits. All values are integers. ``>>>`` is an arithmetic right shift (floor division by a power of two) and ``>>`` a logical one.

Axes
----

The 15 axes ``k`` are numbered as follows. Each axis has three components ``C[k][m]`` (m = 0, 1, 2), each a signed copy of one entry ``E`` (sign ``sigma`` = +1 or -1) or 0. ``U`` is 65536, the unit in Q1.16.

.. list-table::
   :header-rows: 1

   * - k
     - axis
     - components ``C[k][m]``
   * - 0, 1, 2
     - world axis ``i`` = k
     - ``U`` at m = i, 0 elsewhere
   * - 3, 4, 5
     - box axis ``j`` = k - 3
     - ``R[m][j]`` for m = 0, 1, 2
   * - 6 + 3i + j
     - world axis ``i`` cross box axis ``j``
     - 0 at m = i, ``-R[i+2][j]`` at m = i+1, ``+R[i+1][j]`` at m = i+2 (indices mod 3)

The axis norm is ``N[k]`` = sum over m of ``|C[k][m]|``, so 65536 for the world axes.

Job setup
---------

With ``T_m = center_m - origin_m - 65536`` (exact), setup forms for each axis:

- the root projection ``P0[k] = (sum over m of C[k][m] * T_m) >>> 16``, stored as 18-bit two's complement (wrapped);
- the box radius ``B[k]``, stored as 18-bit unsigned (wrapped):

  - world axis ``i``: ``(half_0 |R[i][0]| + half_1 |R[i][1]| + half_2 |R[i][2]|) >> 16``
  - box axis ``j``: ``half_j``
  - cross ``(i, j)``: ``(half_{j+1} |R[i][j+2]| + half_{j+2} |R[i][j+1]|) >> 16`` (indices mod 3)

The world-axis projections need no product, and the other 12 projections and 12 radii need 54 products of 18 by 18 bits in all, which the one shared multiplier forms in a three-stage pipeline.

Node test
---------

Moving from a node at level ``l-1`` to its child ``o`` at level ``l`` subtracts the step

``S(l, o)[k] = sum over m of s_m(o) * sigma[k][m] * (E[k][m] >>> l)``

from each projection, where ``E[k][m] >>> l`` is the entry shifted before its sign is applied (for a world axis, ``U >>> l``). The projections ``P[k]`` of a node are the root projections minus the steps along its path. They are computed on 20 bits and stored in a frame on 18 bits.

A node's projections are formed on 20 bits from the nearest frame above it (*Traversal loop*), sign-extended from its stored 18 bits, minus the steps below that frame, and a frame stores them wrapped to 18 bits. The root frame holds ``P0``.

A node at level ``l`` (1 to ``D``) survives when, on every axis,

``|P[k]| <= B[k] + (N[k] >> l) + M(l)``, with the margin ``M(l) = 3l + 3``.

Margin
------

Every term of a step is floored, so each level adds less than one unit of error per non-zero component, at most three per axis, and the root projection adds less than one. The radius has less than one unit of error from ``B[k]`` and less than one from ``N[k] >> l``. Against exact arithmetic on the same inputs, a projection at level ``l`` is therefore off by less than 3l + 1 and the bound by less than 2, so both sides are integers within 3l + 3 of each other. ``M(l)`` = 3l + 3 makes the test conservative: a node that the exact test keeps is always kept. At depth 9 the margin is 30 units against a leaf side of 256.

Inside the legal range of *Lousada-VOX interface*, section *Job descriptor*, every projection of a surviving node fits 18 bits and every bound fits 19, so no stored value wraps.

What a job returns
------------------

The root is always expanded. A node at level 1 to ``D`` - 1 is expanded if it survives and its parent was expanded. Expanding a node tests its eight children. For every expanded node at level ``D`` - 1 whose surviving children form a non-zero mask, the job returns one record with that node's key and mask. Each expansion counts one in ``EXPANSION_COUNT``, so a job makes one expansion for the root plus one for each surviving node at levels 1 to ``D`` - 1.

The reference model computes this set exactly, and separately runs the same test in double precision on the same inputs. It reports every leaf that the double-precision test keeps and the fixed-point test drops (which must be none) and, as a plain count, the extra leaves that the fixed-point test keeps.

Units and data flow
===================

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - memory
   * - ingress
     - ``ingress``
     -
   * - descriptor queue
     - ``descriptor_queue``
     - one ``fakeram7_64x256``, 32 packets of two words
   * - job setup
     - ``job_setup``, ``setup_multiplier``
     -
   * - job table
     - ``job_table``
     - two ``fakeram7_64x256`` read as one 512-bit word per slot
   * - scheduler
     - ``scheduler``
     - remaining-child masks in flops
   * - frame stack
     - ``frame_stack``
     - five ``fakeregfile_128x64``, one 320-bit frame per address {slot, level}
   * - loop datapath (RD, DS, BC)
     - ``loop_datapath``
     -
   * - test lanes
     - ``test_lane`` (``LANES`` copies)
     -
   * - write-back
     - ``write_back``
     -
   * - leaf queue
     - ``leaf_queue``
     - two ``fakeram7_256x32``, 12 partitions of 40 records
   * - egress
     - ``egress``
     -
   * - registers
     - ``config_registers``
     -
   * - pass-through
     - ``map_passthrough``
     -

Every kept packet enters the descriptor queue. Job setup takes packets from it in order. A configuration write updates the registers, a register read takes a slot and samples a configuration register, and a descriptor takes a slot, forms its root projections and radii with the shared multiplier and writes the job table word and the root frame. Slots are taken from a ring of 12 in arrival order and freed when egress has sent the slot's last beat.

Traversal loop
--------------

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - IS
     - pick one eligible slot, oldest first, and its next node, send the stack and job-table addresses
   * - RD
     - frame and job word from the macros, rotation entries shifted by level
   * - DS
     - sign select and carry-save sum of the frame projections and the descend steps, the axis norms, the lane step sums, box radius plus margin
   * - BC
     - carry-propagate add of the node projections, norm shift and the whole bound
   * - LA
     - two registered copies of the bound, one for each group of four lanes, and each lane subtracts its octant's step on 15 axes
   * - LC
     - each lane compares with the bounds and reduces 15 results to one bit
   * - WB
     - survivor mask, frame push, leaf-parent mask or leaf record, slot state update

A slot's next issue can follow its WB in the next cycle, so a popped frame yields that job's next frame in 7 cycles. Frames exist for levels 0 to ``D`` - 3 at stack address {slot, level}. A frame holds the node's 15 projections and its key. It is written in LA for every expansion that may push, before its mask is known, so that the projections need not be carried to WB. The level is given by the address, and the masks of surviving and remaining children are kept in the scheduler's flops. Each slot also registers its next issue a cycle ahead, so that the oldest-first pick in IS only selects among prepared issues. The children of a frame at level ``D`` - 3 (level ``D`` - 2) are issued back to back and their masks kept in a small table per slot. Their surviving children, the leaf parents, are then issued back to back in Z-order, each formed in DS from the frame with two steps. With ``D`` = 1 or 2 the root frame alone serves. A leaf-parent issue waits only for room in its slot's leaf-queue partition.

Leaf queue and egress
---------------------

Records of a slot go into its partition of 40 records. The oldest slot's records go straight to egress while its partition is empty. A slot may issue a leaf-parent expansion only while its partition has room for every record that it has in flight, so the oldest job can always finish. A write-back write wins over an egress read on the same macro, and egress reads again in the next cycle through a one-entry skid register.

Throughput
----------

The peak rate is ``LANES``/8 expansions per cycle. The node rate of a run is expansions divided by (cycles times ``LANES``/8), from the first accepted beat to the last output beat. On the sustained workload (64 jobs at depth 8, half-extents uniform from 512 to 4,096 units on each axis (1 to 8 leaf sides at depth 8), uniform random rotations, centers uniform over the inner three quarters of each axis (16,384 to 114,687 units above the origin), source always valid, sink always ready) it must be at least 60%.

Clocks and resets
=================

``clk_core`` runs at 1.1 GHz (period 0.909 ns) and ``clk_fabric`` at 1.0 GHz, asynchronous to it, clocking only the pass-through. Scan shift runs both at 100 MHz. Each clock domain has its own active-low reset, asserted and released through a two-flop synchronizer, so every other flop is reset synchronously. ASAP7 has no scan flop with an asynchronous reset, which rules out asynchronous assertion. The units at the ports (ingress, descriptor queue, job setup, configuration registers, egress) take the synchronizer's output. The traversal unit, the slot ring and the leaf queue hold most of the reset's loads and take a registered copy of it, one cycle later in both directions. No transfer reaches them within a cycle of a reset edge, so the timing seen at the ports is that of the interface manual.

Floorplan
=========

The die is the outline that the chip sees: a rectangle at 1.6:1 with the long side west to east, on the placement grid of 0.054 um sites and 0.270 um rows, with the core 1.08 um inside each edge. The outline was fixed at RTL freeze (commit 4e46df5). Its 86,993 cells after scan, with 11,420.8 um2 of area, and 6,775.0 um2 of macros need a core of 35,011.5 um2 at 52%, and a 1.6:1 die round that to 554 rows. On that height 1.6:1 falls on 4,432 sites, whose die of 35,798.7 um2 is just short of the outline goal of 35,800 to 35,900 um2 (one row more gives 35,928 um2), so the die takes one site more.

.. list-table::
   :header-rows: 1

   * - outline
     - width (um)
     - height (um)
     - area (um2)
     - aspect
   * - die, 4,433 sites by 554 rows
     - 239.382
     - 149.580
     - 35,806.8
     - 1.6004:1
   * - core, 4,393 sites by 546 rows
     - 237.222
     - 147.420
     - 34,971.3
     - 1.609:1

The floorplan stage builds this outline and stops if the netlist fills the core to more than half a point from 52%. The netlist of the present RTL, whose SRAM wrappers gate their enables with ``scan_en``, has 85,987 cells after scan with 11,350.9 um2, which fill 51.8% of the core (floorplan stage of the fifth pass). The RTL change moved ABC's mapping by 0.6% of cell area.

Data enters at the north edge and leaves at the south edge. The eight front macros stand in one row along the north edge, flush with the core, each mirrored and never rotated so that its pins (all on one edge, on M4) face a channel. From west to east the row holds the descriptor queue, a 19.5 um channel for ingress and job setup under the ``in_*`` pins, the two job-table macros facing each other across the 24 um spine channel, and the five stack macros in two mirrored pairs and one single with 8 um between groups. The row is 209.1 um wide with its channels. It starts 9 um from the core's west edge, which leaves room for the west pass-through column, and ends 18.5 um from the east edge. The ingress channel was 10 um wide, with the row centred, until the third routing pass, in which the registered write port's flops filled it and global routing overflowed 484 tracks there (runs/route-3.rst). The macros east of the channel kept their places when it was widened. The spine channel is as wide as it is because about a thousand job-table pins leave through it: at 15 um its mouth overflowed 1,496 routing tracks. The two leaf-queue macros stand on the south edge on either side of the spine's axis, 10 um apart, facing each other. Every macro has a 2 um halo. Beside the halo at the pin edge of each 64x256 RAM, a soft placement blockage 2.16 um wide keeps global placement out and leaves room for the hold buffers at those pins, which the legalizer may use. Tap cells stand every 25 um.

The pass-through pins stand on the west and east edges inside the north row's height, each bit of ``map_in`` on the same M6 track as its bit of ``map_out``, so that the bus crosses above the macros. Scan flops, clock gates and cells with four or more inputs get one site of placement padding on each side. Each reset synchronizer is placed near its far loads before repair. The core's drives the ``in_ready`` gate at the north edge and the ``out_valid`` gate at the south edge, so it stands 40% of the way from ``out_valid`` to ``in_ready``, since ``out_valid`` has the shorter budget (454 ps against 544). At the north edge, beside its pin, its wire to ``out_valid`` took 266.8 ps in the first routing pass. The fabric's stands at the west pass-through column beside ``rst_fabric_n``, so that the fabric tree clocks it from a column leaf. Midway between the columns, as it stood until the fourth pass, it was 103 um from any leaf, and the leaf buffer of its own that the ECO stage then gave it set the fabric clock's skew (83.0 ps at FF). Detailed placement builds the pass-through clear tree before repair: a buffer for each group of at most 24 column gates and a driver for the group buffers. Left to repair, the clear reached the columns through a chain of buffers each driving about 100 gates, 566 ps of slew with the synchronizer midway (fourth pass) and 0.9 ns of the 1 ns fabric period with it at the west edge (fifth pass). Every other data net with more than 32 loads leaves placement as a buffer tree built by load location, in groups of at most 16 loads, before repair (flow/fanout_tree.tcl). Left to repair, the loop datapath's select nets became daisy chains of large buffers with about 100 loads each, whose routed resistance was about 1.7 times the estimate's, since the router joins a hundred pins in a chain: -114.7 ps at SS after detailed routing in the sixth pass, against -29.0 ps with the trees in the release run (runs/route-7.rst).

The lanes are placed by timing-driven global placement, not in fenced stripes, because flat synthesis keeps a lane's name on too few of its cells (1,325 in eight lanes) to fence a lane's logic.

Routing and power
-----------------

Signals route on M2 to M7 and the clock trees' upper nets on M5 to M7. Every fifth M6 track and every third M7 track, counted from the first track at the die's lower-left corner, are reserved for the chip: 468 of 2,337 M6 tracks and 1,247 of 3,740 M7 tracks on the present outline, each blocked across the die by an obstruction and left open in the abstract. The grid has M1 and M2 rails, M5 straps midway between two reserved M7 tracks, and M8 and M9 straps, with single-cut stacks from M5 to M8 that land between reserved tracks. The grid stage fails if any of its shapes lies within spacing of a reserved track (none of 16,612 in the fifth pass). The VDD M8 straps repeat every 10.24 um, and the last one of the regular pattern ends about 9 um below the core's north edge, which left the rows above it at 3.57% of drop in the fourth routing pass. The grid stage therefore adds one more VDD M8 strap half a micron inside that edge, on the same M6 period, with the single-cut stacks of the strap below repeated at each M5 strap and the M8 to M9 arrays at each M9 strap that it crosses (127 stacks and 12 arrays on the present outline). In a sign-off IR run on the fourth pass, such a strap took the drop to 2.01%.

Sign-off's IR analysis takes each macro's power from Liberty and the workload's activity and adds the power given for it in the sign-off configuration (3 mW for each 128x64 register file and 256x32 RAM, 6 mW for each 64x256 RAM). A register file is thus analysed at 9.05 mW, a 256x32 RAM at 6.09 and a 64x256 RAM at 9.1, more than the requirement's figures for analysis alone. The grid is designed against the larger figures, so meeting 3% there meets it for the requirement's figures too.

Clock nets above the leaf level route on M5 to M7 from the floorplan on: the floorplan, global routing and detailed routing all set clock layers M5 to M7, and the router reaches the tree cells' M1 pins through via stacks and short patches on M2 to M4. The project's rule check counts a shape below M5 as pin access when it lies within 0.5 um of a cell or port of the same net. That is the reach of a via stack and its landing patches from a pin inside the cell, with the enclosure of the cuts, and no further, so that a detour of the net on M2 to M4 counts as a violation. Routed with every other net at once, the trunk left 92 such shapes in the fourth pass and in the release run of release 1.0, and 124 in the fifth, in which the tree cells had three sites of placement padding on each side (taken out again). They are not congestion: routed alone, the trunk still left 138 (runs/clock-layers.rst). They are local nets between tree cells one or two um apart, which the router joins on M2 and M3, and M5 track changes through short M4 jogs. The detailed-routing stage therefore routes the trunk first, with windows at its pins (Clock trees).

Wire parasitics are estimated in placement, the clock-tree stage and global routing from values measured on the extraction of a routed pass (runs/rc-measure.txt). Fitted per layer over 96,940 routed nets, the extraction's resistance and capacitance per micron came close to the platform's values. The estimate was optimistic because of detours and vias: extraction gave 1.079 times the placement estimate's wire capacitance on nets above 5 fF, and 0.0338 kohm per micron of half perimeter, vias included, on nets above 50 um, against 0.0323 in the platform's estimate. The signal estimate uses those two figures, and each layer takes its measured values for global-route parasitics.

Clock trees
-----------

``clk_core`` enters at the north edge above the spine channel and is built as one tree whose nets above the leaves route on M5 to M7. The SRAM clock pins join the register tree rather than a tree of their own, so that the macros are clocked with their registers. ``clk_fabric`` enters at the west edge and serves the two pass-through columns. Skew must stay within 80 ps and insertion delay at most 350 ps at every corner.

The trees are built by the clock-tree stage (flow/cts.tcl). The builder runs with the SRAM clock pins disconnected, since it would otherwise give the macros a tree of their own, clocked well before the registers; each SRAM clock pin then gets a buffer of its own, fed two levels above its nearest leaf buffer and placed at the pin, so that the long wire is the feed's, on M5 to M7. Placed beside the feed's driver, the buffers drove up to 43 um of leaf wire, and six SRAM clock pins had 60 to 78 ps of slew at TT in the first routing pass. Hung directly on the net above the nearest leaf buffer, the stack banks were clocked 30 to 50 ps after the latest register, because their pins stand 40 to 75 um from any leaf buffer (runs/cts-3.rst). On trial 2's placement the stage reads a ``clk_core`` arrival spread of 60.6 ps at SS, 56.4 at TT and 54.2 at FF, with insertion at most 270.0 ps, and a ``clk_fabric`` spread of about 20 ps (stage report, placement parasitics).

After the tree is built, every ungated register whose clock net is not a leaf net moves to the leaf net whose driver stands nearest. In a trial the builder had hung one east-column flop on a west-edge leaf 236 um away, which clock-net repair then buffered, so that it was clocked 100 ps late.

The scan chains are stitched by location after global placement and reordered once the tree is built, a leaf net at a time, keeping each chain's flops and its first and last. A scan path between flops of different leaf nets sees their arrival difference as hold, and in the third routing pass every one of the 1,586 scan paths that took hold buffers crossed leaf nets (runs/route-3.rst).

The SRAM inputs need 50 ps of hold at every corner, so hold repair puts delay cells in front of them for the fast corner, and these cost two to three times as much at SS on the long paths that end on the same pins. The descriptor queue's address, data and write enable were selected combinationally from the ingress beat decode, so its pins were the worst case: in the first routing pass they ended at -625.7 ps at SS after global routing and -1,057.7 ps at sign-off (runs/route-1.rst). The queue therefore registers the macro's write port. A write reaches the macro one cycle after ingress decodes it, and a pending write holds the port for that cycle, so a read never overtakes a committed word.

The trunk is routed before every other net (flow/trunk_route.tcl), since routed with them it leaves shapes off M5 to M7 (Routing and power). Each trunk net has a window of 0.25 um around each of its pins. Two nets conflict when a window of one overlaps a global-route box of the other on any layer, or a window of the other, and a greedy colouring of the conflicts splits the trunk into groups (12 groups of 1 to 86 nets for the 237 trunk nets of the release run's global routes). Each group is routed alone, in an OpenROAD session of its own (flow/route_session.tcl), with every net that has no wire yet held back, and M2 to M4 obstructed over the group's global routes, grown by one gcell, except at the group's own windows and around the wires already in place. So a net can drop below M5 only at its own pins, and never into a neighbour's window, which is where every shape of the earlier whole-trunk attempt lay. A hole around a wire in place is grown by 100 nm, and by 90 nm more along the layer's direction for the router's patches: the kit asks 72 nm between a wide shape, as an obstruction is, and a wire on M2 to M4, and no other wire fits in such a hole. Every other net is then routed around the trunk's wires in a fresh session. In every routing call the wires already in place are held: each net that keeps its wires leaves the router for the call, its wire set aside and its shapes, the router's patches included, standing as obstructions near the nets being routed (everywhere when every other net is routed), and gets them back afterwards, which the session checks entry by entry (flow/trunk_route.tcl, hold_wires; make route-hold-selftest). The router can then neither reroute a wire in place nor spend its first iteration on the parts of the die where no routed net runs: with the wires in place as nets, one trunk net alone took 264 s, and held, 5 s (runs/trial-12-hold.rst). Each routing call has a session of its own because the router refuses copied global routes on a second call in one session (DRT-0218, runs/clock-layers.rst, sixth attempt). The ECO stage keeps the trunk's wires, routes again with its own windows any trunk net whose pins its repairs changed, and ends with a step that rips up any trunk net that the rule check still finds off M5 to M7 and routes it alone among every other wire, with only its own windows open, before the stage's timing steps (Closing on the routed database). The third ECO step fails if it would touch a trunk net.

Closing on the routed database
------------------------------

The ECO stage finishes on the routed database in three steps. The first (flow/eco_route.tcl) reads the detailed-routing stage's extraction, gives any group of registers whose clock pin has more than 55 ps of slew at TT a leaf buffer of its own, repairs slew and capacitance with 15% and 10% margins, setup with 15 ps and hold with 20 ps, legalizes the new and resized cells alone, and routes every signal and leaf clock wire again from the global routes, since an incremental detailed route of 113 changed cells among the old wires stopped at 70 violations in the fourth pass (runs/route-4.rst). The repairs run in a session of their own (flow/eco_repair.tcl). The trunk keeps its wires unless the repairs changed a net's pins, in which case that net is routed again first with its own windows, as in the detailed-routing stage; a last step routes alone any trunk net that the rule check still finds off M5 to M7 (Clock trees). The reroute moves the stack banks' clock and write-data wires: in the seventh pass it took 23 ps of hold there and left five write-data pins up to 3.1 ps short at FF (runs/route-7.rst). The second step (flow/eco.tcl) recovers setup by Vt swaps alone, chosen on the first step's extraction; the kit's flavours share footprints and pin shapes, so a swap needs no new routing. The third (flow/eco_hold.tcl) first mends slew on the extraction: each net with a pin at 95% or more of its Liberty slew limit at some corner gets a buffer at its driver that takes the loads more than 15 um away (BUFx2, BUFx4 or BUFx6f, the first that leaves no pin of the two nets within the margin and keeps the setup and hold through the driver above the floors below). The reroute can move a long net's slew by a few percent: in trial 10 one scan flop's 101 um net to an inverter went from under the limit to 324.1 ps against 320 at SS (runs/trial-10-trunk.rst). It then mends the hold that the reroute took: each endpoint under 5 ps of hold gets the smallest HB delay cell that meets it, placed at the endpoint's pin and legalized within 200 sites and 20 rows; the step fails if a cell lands more than 10 um from its pin, takes a cell out again if it would leave its endpoint under 10 ps of setup, and routes only the touched nets again. In the release run it added six HB1xp67 cells 3.4 to 3.9 um from their pins, and hold at FF went from -3.2 to +5.3 ps with setup unchanged (runs/route-9.rst).

Two stronger hold repairs in the first step were tried and failed, both for want of knowing where the legalizer puts a delay cell. With 10 ps at the registers and 30 ps more at the macros, timed by wire load model as before, hold held after the reroute but 30 pins broke the slew limit, where delay cells drove 40 um wires (runs/trial-7-eco-hold.txt). With placement estimates for the changed nets as well, repair chose a few slow HB4xp67 cells, and some that it put at a crowded bank pin were legalized on the bank's far side: one drove 31.1 fF where the estimate saw about 5, and setup at SS fell to -202.8 ps after the reroute (runs/route-8.rst).
