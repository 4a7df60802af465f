=========================
Lousada-VOX interface
=========================

The voxelizer takes oriented bounding boxes (OBBs) on a 128-bit input stream and returns, for each box, the octree leaves that the box may overlap, on a 64-bit output stream. A 272-bit map-update bus passes through the block on its own clock. This manual gives everything that can be seen at the ports. The arithmetic that decides which leaves are returned is in *Lousada-VOX design plan*, section *Arithmetic*.

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - description
   * - ``clk_core``
     - in
     - 1
     -
     - north
     - core clock, 1.1 GHz
   * - ``rst_core_n``
     - in
     - 1
     - asynchronous
     - north
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk_core``
     - north
     - input beat offered
   * - ``in_ready``
     - out
     - 1
     - ``clk_core``
     - north
     - input beat taken when both are high at a rising edge
   * - ``in_data``
     - in
     - 128
     - ``clk_core``
     - north
     - input beat
   * - ``out_valid``
     - out
     - 1
     - ``clk_core``
     - south
     - output beat offered
   * - ``out_ready``
     - in
     - 1
     - ``clk_core``
     - south
     - output beat taken when both are high at a rising edge
   * - ``out_data``
     - out
     - 64
     - ``clk_core``
     - south
     - output beat
   * - ``clk_fabric``
     - in
     - 1
     -
     - west
     - fabric clock, 1.0 GHz, asynchronous to ``clk_core``
   * - ``rst_fabric_n``
     - in
     - 1
     - asynchronous
     - west
     - fabric reset, active low
   * - ``map_in``
     - in
     - 272
     - ``clk_fabric``
     - west
     - map-update bus from the perception block
   * - ``map_out``
     - out
     - 272
     - ``clk_fabric``
     - east
     - ``map_in`` delayed by two ``clk_fabric`` cycles, same bit order
   * - ``scan_en``
     - in
     - 1
     - static
     - north
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - north
     - chain inputs, chains 0 to 13 on ``clk_core``, 14 and 15 on ``clk_fabric``
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - north
     - chain outputs

Both streams follow the usual valid/ready rules. A source must hold a beat and its valid until it is taken, and the block does the same on the output. ``in_ready`` may change while ``in_valid`` is low. Both clocks must run while their reset is asserted.

Input stream
============

Beat header
-----------

Every input beat carries a three-field header. A packet is one beat long, except a job descriptor, which is three beats long.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127
     - ``start``
     - 1 on the first beat of a packet, 0 on the others
   * - 126:125
     - ``index``
     - beat number within the packet, 0 to 2
   * - 124:122
     - ``kind``
     - 0 job descriptor, 1 configuration write, 2 register read, 3 to 7 unknown

Bits that no format below names are reserved. They must be sent as 0 and are ignored.

Job descriptor
--------------

A job is one robot link's OBB over a trajectory segment, already transformed into the workspace frame. Positions and half-extents are in workspace units. Rotation entries are two's complement Q1.16 (value = entry / 65536). Entry ``R[i][j]`` is the component along world axis ``i`` (x, y, z = 0, 1, 2) of the box's axis ``j``, so column ``j`` is the box's axis ``j``.

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
     - format
   * - 0
     - 119:112
     - ``tag``
     - 8-bit, returned with every output beat of the job
   * - 0
     - 17:0, 35:18, 53:36
     - ``center_x``, ``center_y``, ``center_z``
     - 18-bit two's complement
   * - 0
     - 71:54, 89:72, 107:90
     - ``half_x``, ``half_y``, ``half_z``
     - 18-bit unsigned, half-extent along box axis 0, 1, 2
   * - 1
     - 17:0, 35:18, 53:36
     - ``R[0][0]``, ``R[0][1]``, ``R[0][2]``
     - Q1.16
   * - 1
     - 71:54, 89:72, 107:90
     - ``R[1][0]``, ``R[1][1]``, ``R[1][2]``
     - Q1.16
   * - 2
     - 17:0, 35:18, 53:36
     - ``R[2][0]``, ``R[2][1]``, ``R[2][2]``
     - Q1.16

Beat 0 has ``start`` = 1 and ``index`` = 0. Beats 1 and 2 have ``start`` = 0, ``index`` = 1 and 2, and ``kind`` = 0.

The legal range of a job is: ``center - origin`` in [0, 131071] on each axis, every half-extent in [0, 32768], and ``R`` a rotation matrix rounded to Q1.16 (every entry within 2 LSB of a proper rotation, so every ``|R[i][j]|`` is at most 65536). A matrix whose entries are all within range but which is far from a rotation can make the 18-bit root projection wrap. Inside it the block returns every leaf that the exact separating-axis test keeps (*Lousada-VOX design plan*, section *Arithmetic*). Outside it the output is still exactly what the specified fixed-point arithmetic gives, with stored values wrapped to their widths, and that guarantee does not hold.

Configuration write
-------------------

One beat, ``start`` = 1, ``index`` = 0, ``kind`` = 1. Bits 119:112 give the register address and bits 31:0 the value. The write is accepted only for a read-write register and, for ``DEPTH``, only for a value from 1 to 9 (the whole 32-bit value is compared). Otherwise the packet is dropped and counted in ``DROP_COUNT``. An accepted write takes effect when the packet leaves the descriptor queue, so it applies to every job behind it in the stream and to none ahead of it.

Register read
-------------

One beat, ``start`` = 1, ``index`` = 0, ``kind`` = 2. Bits 119:112 give the register address and bits 111:104 a tag. The read takes its place in the stream like a job and is answered in that order by one response beat.

Framing and dropped packets
---------------------------

Ingress checks every beat against the packet in progress.

- A beat with ``start`` = 1 begins a new packet. If a descriptor was incomplete, that descriptor is dropped and counted once.
- A start beat with an unknown kind, or with ``index`` other than 0, is dropped and counted once. Ingress then drops beats until the next start beat.
- A beat with ``start`` = 0 that is not the next beat of the descriptor in progress (wrong ``index`` or ``kind``) makes ingress drop the descriptor, count it once and drop beats until the next start beat. Such a beat with no descriptor in progress is dropped without a count.
- After a core reset, ingress drops beats until a start beat, without a count.

Flow control
------------

Every kept packet enters the descriptor queue in arrival order. The queue holds 32 packets. ``in_ready`` is low while the queue has no free entry and while the core is in reset. A beat that is dropped is still taken and takes no entry. Ingress holds the last free entry for a beat that can end a packet (a start beat of kind 1 or 2, or a beat with ``start`` = 0 and ``index`` = 2) until it has checked the beat, so with 31 packets in the queue ``in_ready`` is low for one cycle after such a beat is taken, even when the beat is then dropped. At every other time outside reset ``in_ready`` is high.

Output stream
=============

Responses leave in the order of their packets in the input stream. A job's response is its leaf records in ascending key order, then one end-of-job beat. A register read's response is one beat. Every response follows the whole response of every earlier job.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - record beat
     - end-of-job beat
     - register response
   * - 63:62
     - ``kind``
     - 0
     - 1
     - 2
   * - 61
     - ``first``
     - 1 on the job's first record
     - 1 when the job has no record
     - 1
   * - 55:48
     - ``address``
     - 0
     - 0
     - register address
   * - 47:40
     - ``tag``
     - job tag
     - job tag
     - read tag
   * - 31:8
     - ``prefix``
     - leaf-parent key
     - count bits 31:8
     - value bits 31:8
   * - 7:0
     - ``mask``
     - surviving leaves
     - count bits 7:0
     - value bits 7:0

Bits 60:56 and 39:32 are 0. In an end-of-job beat, bits 31:0 hold the number of record beats of the job.

``first`` marks the first beat of every response. After a core reset the block never finishes a response that it had started, so a checker that sees ``first`` discards any unfinished response it holds. A tag is only an echo of the input, and the same tag may be used again at any time.

Leaf records
------------

Each record names one leaf-parent node, a node at level ``D`` - 1 for leaf depth ``D``, and carries a mask of its eight children (the leaves) that survive the test. A record is sent only for a leaf-parent node that survives and has a non-zero mask. The key is the node's Morton prefix: the octant numbers of levels 1 to ``D`` - 1, level 1 most significant, right-aligned in 24 bits. An octant number has bit 0 set for the upper half in x, bit 1 for y and bit 2 for z. Mask bit ``o`` stands for child octant ``o``. Ascending keys are Z-order. With ``D`` = 1 the single possible record has key 0.

Registers
=========

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``ORIGIN_X``
     - rw
     - 0
     - workspace minimum corner, x, 18-bit two's complement in bits 17:0
   * - 0x01
     - ``ORIGIN_Y``
     - rw
     - 0
     - as ``ORIGIN_X``, for y
   * - 0x02
     - ``ORIGIN_Z``
     - rw
     - 0
     - as ``ORIGIN_X``, for z
   * - 0x03
     - ``DEPTH``
     - rw
     - 9
     - leaf depth ``D``, 1 to 9
   * - 0x10
     - ``JOB_COUNT``
     - ro
     - 0
     - end-of-job beats sent
   * - 0x11
     - ``RECORD_COUNT``
     - ro
     - 0
     - record beats sent
   * - 0x12
     - ``DROP_COUNT``
     - ro
     - 0
     - packets dropped by ingress
   * - 0x13
     - ``EXPANSION_COUNT``
     - ro
     - 0
     - node expansions issued
   * - 0x14
     - ``LANE_COUNT``
     - ro
     - ``LANES``
     - number of test lanes built

Writes to an origin register keep bits 17:0 of the value. Reads return the register in bits 31:0, sign-extended for the origin registers. Counters are 32 bits and wrap. A read of an address that the table does not list returns 0 and is not counted as a drop.

A configuration register returns the value that it has at the read's place in the stream, after every earlier write and before every later one. A status counter returns its value in the cycle in which the response beat is first offered. ``JOB_COUNT`` and ``RECORD_COUNT`` therefore equal the totals of the responses ahead of the read. ``DROP_COUNT`` and ``EXPANSION_COUNT`` may also include packets that arrived after the read.

Pass-through
============

``map_out`` equals ``map_in`` delayed by exactly two rising edges of ``clk_fabric``, bit for bit. The bus touches no other logic, and no signal crosses between ``clk_core`` and ``clk_fabric``.

Resets
======

Each reset is asynchronous at its pin and passes through a two-flop synchronizer on its own clock, which both asserts and releases the internal reset. Edges are counted on the reset's own clock. Edge S1 is the first rising edge after the pin falls, and E1 the first rising edge after it rises. A pin edge that comes within the synchronizer's setup or hold window of a clock edge may be seen one edge later; S1 or E1 is then that later edge.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
     - what it leaves alone
   * - ``rst_core_n``
     - low across 4 rising edges of ``clk_core``
     - every job and register read in flight, the descriptor queue, the leaf queue, ingress framing, configuration registers to their reset values, status counters
     - the pass-through
   * - ``rst_fabric_n``
     - low across 4 rising edges of ``clk_fabric``
     - both pass-through stages, to 0
     - the whole core

For the core reset:

- A beat may still be taken at S1 and S2. Such a beat, like every packet in flight, is lost.
- ``in_ready`` and ``out_valid`` are low after S2 and stay low until E2. No beat is taken or offered at any edge from S3 to E2.
- After E2 the block behaves as after power-up. ``in_ready`` rises after E2, so a beat offered from E1 on is taken at E3, and is processed normally.
- A response that was partly sent before the reset is never finished.

For the fabric reset, ``map_out`` is 0 from S3 until the stages are loaded again. The bits taken at E3 and later appear on ``map_out`` two edges later. Values taken at S1 and S2 may appear for one cycle before the clear.

Both resets may be asserted together, in any order and overlap.

Requests that meet on one resource
==================================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - a configuration write and a register read of the same register
     - stream order: the read returns the value written by the last earlier write, or the reset value
   * - a write that arrives while jobs ahead of it are still running
     - the running jobs keep the values that they were set up with
   * - a register read and a status event (a job ending, a drop, an expansion) in one cycle
     - the response holds the counter as it stood at the start of the cycle in which the response is first offered
   * - a write-back record and an egress read on one leaf-queue macro
     - the write is done first, egress reads in the next cycle, output order and content are unchanged
   * - job setup and the traversal loop on the frame stack and job table
     - setup writes in a bubble that the loop leaves for it, no frame or job word is lost or delayed past that bubble
   * - ingress and job setup on the descriptor queue
     - the ingress write is done first, setup reads in a free cycle
   * - two jobs with the same tag
     - both run, each response carries the tag, in stream order
