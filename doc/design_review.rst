=============
Design review
=============

The plan was reviewed before design work against the statement of work, by working concrete cases through it. Each finding below has a failing case. The plan already carries each fix, and the last column names the bench run, check or flow run that covers it. Findings 12 and 13 come from a second reading of the plan, findings 17 to 21 from the fourth routed pass's sign-off and project checks, and finding 22 from the release run of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - The core reset falls 400 ps into a cycle in which an input beat and an output beat are both being transferred. With asynchronous assertion the port flops still read 1 at the next edge, so a beat is taken while the logic behind it is being reset, and any flop may go metastable.
     - high
     - The reset is asserted and released through a two-flop synchronizer. ``in_ready`` and ``out_valid`` are gated by the synchronized reset.
     - bench runs ``core_reset``, ``fabric_reset``, ``both_resets``; the four-state reset simulation
   * - 2
     - A depth write that waits for a descriptor makes a read behind it return the old depth, and a read answered at the end of an earlier job returns a later write.
     - high
     - Reads pass through the descriptor queue. Writes take effect as they leave it, and a read samples the configuration there. Status counters are sampled when the response is sent.
     - bench run ``directed``; *Lousada-VOX interface*, section *Requests that meet on one resource*
   * - 3
     - Level shift, sign select, a seven-row reduction and a 20-bit add in one stage take about 1,030 to 1,120 ps in LVT at SS against 884 ps.
     - high
     - The shift moves to RD, DS keeps carry-save form, BC does the carry-propagate add and the rest of the bounds, with a registered copy per lane group.
     - placed timing at SS of the trial netlist, worst paths by loop stage in the run records
   * - 4
     - Five stack macros beside an 83 um spine do not fit, and the lane operand bus would cross them on M6 alone, using 84% of its tracks.
     - high
     - All eight front macros stand in one north row in facing pairs, with no macro between the spine and a lane.
     - first placement with the macro row, and the congestion map, in the run records
   * - 5
     - With four lanes, octants 4 to 7 reach LC in cycle 7 and WB in cycle 8, so the loop is 8 cycles.
     - medium
     - A 4-lane build must take BC's carry-save form directly and still close in 7 cycles. The trial netlist is built with 8 lanes.
     - bench run ``loop_latency``, which fails for a loop of 8 cycles
   * - 6
     - A core reset after beat 1 of a descriptor, with the dispatcher not reset, makes ingress decode beat 2 as a header, and every later packet is shifted. An unknown 3-beat kind does the same.
     - medium
     - Every beat carries a start bit and its index. After a reset or an unknown kind, ingress drops beats until a start beat.
     - bench runs ``framing`` and ``core_reset``
   * - 7
     - A depth of 11 puts level-8 frames of one slot on the next slot's root frame, depth 10 needs a 27-bit key, and depth 0 wraps the frame level.
     - medium
     - A configuration write with a depth outside 1 to 9 is dropped and counted.
     - bench run ``depths``
   * - 8
     - The leaf-queue macros are single-port, and egress reads one slot's record from a macro in the cycle in which write-back writes another slot's record to it.
     - medium
     - Write-back wins, and egress reads again in the next cycle through a one-entry skid register.
     - bench runs ``workload`` and ``stalls``; macro models that fail on two accesses in one cycle
   * - 9
     - Setup's root-frame write meets a write-back push on the stack's one write port, its job-table write meets a loop read, and ingress writes meet setup reads on the descriptor queue.
     - medium
     - IS leaves one bubble a job for setup's writes, and ingress wins on the descriptor queue.
     - the macro models in every bench run; bench run ``stalls`` with all 12 slots busy
   * - 10
     - At 48,000 cells of 0.15 um2 and 6,775 um2 of macros, a core of 215 by 135 um is 48% utilized, not 52%.
     - medium
     - The core is about 207 by 130 um, and the outline is set from synthesis at RTL freeze.
     - the floorplan check on the placed and the final database (die aspect and area, utilization of the frozen cells)
   * - 11
     - The plan credited the throughput to the oldest job alone. A cycle model gives about 58% for one job alone and about 80% for the workload, so the margin comes from younger slots filling their partitions.
     - low
     - The reasoning was corrected. Partition size and oldest-first issue stay.
     - ``FIGURE node_rate_pct`` of bench run ``workload``, held to at least 60 by the limits
   * - 12
     - The check on dropped leaves compared the wrong sets. With a margin one unit too small the design drops a leaf that exact arithmetic keeps, and a model that is bit-exact to the design drops it too, so nothing is reported. The check on extra leaves kept by the design would instead fail a correct design, since the margin is meant to keep a few.
     - high
     - The model reports every leaf that the double-precision test keeps and the fixed-point test drops, and fails on any. Extra leaves are only counted.
     - the model's own test, which lowers the margin and expects the check to fail
   * - 13
     - A job has sent ten records when the core alone is reset, and the dispatcher sends the same tag again. The output then carries forty records under one tag, and a checker that was not reset cannot tell which ten are stale.
     - medium
     - Every output response carries a ``first`` flag on its first beat, including a lone end-of-job beat, and a checker discards an unfinished response when it sees the flag.
     - bench runs ``core_reset`` and ``both_resets``, whose checker applies that rule and is not reset with the core
   * - 14
     - The legal range asked only that each rotation entry be at most 1.0 in magnitude. A matrix with every entry at 1.0 meets that, is no rotation, wraps the 18-bit root projection, and the block then drops a leaf that the exact test keeps (at depth 1).
     - medium
     - The legal range now requires a rotation rounded to Q1.16. Outside it the output is still specified bit for bit, without the guarantee.
     - the reference model's unit tests, which show the wrap on that matrix
   * - 15
     - Trial synthesis gave 81,400 cells with eight lanes against a plan of 48,000. A 4-lane build that keeps the 7-cycle loop came out larger in the traversal unit (72,450 cells against 67,724), since each lane then needs a carry-save stage, operand multiplexers and a wider adder per axis.
     - medium
     - The block keeps eight lanes, and the planned size is corrected to the measured one. Nothing is padded or cut.
     - trial 1 in the run records; both lane counts pass every bench run
   * - 16
     - At global placement the worst paths (-305 ps at SS) start at the slot ring's oldest-slot register, which is decoded across twelve slot states, the oldest-first pick and the macro address multiplexers in one cycle. After electrical repair the synchronized core reset, with about 1,700 loads, leads the same paths (-261 ps).
     - high
     - The egress slot is also kept decoded in the slot ring, each slot registers its issue request from its next state, the write-back fields are decoded a stage early in each slot, and the traversal unit, the slot ring and the leaf queue take a registered copy of the reset. With the loop datapath changes of trial 2 the placed design reaches -43.9 ps at SS.
     - trial 2 in the run records, fifth run
   * - 17
     - During scan shift the SRAM enables are driven by the shifting registers. On the fourth pass's routed netlist every one of the ten macros was enabled during shift, with unknown addresses and data (771 model messages), which corrupts the memories and makes the shift's power and the macro outputs unknown.
     - medium
     - Each SRAM wrapper holds its macro's enables low while ``scan_en`` is high.
     - the scan shift simulation, which fails on any macro enable that is 1 or unknown during shift (all ten macros on the fourth pass's netlist) and passes on the fifth pass's; its failure test ties one enable to ``scan_en``
   * - 18
     - The plan made the core 1.6:1, so the die that the chip sees was 238.788 by 150.120 um, 1.591:1.
     - low
     - The die is 1.6:1 on the placement grid (4,433 sites by 554 rows, 1.6004:1) within the outline goal, and the core stands 1.08 um inside it.
     - the floorplan check's die items; sign-off's goal on the die area
   * - 19
     - The fabric reset synchronizer stood midway between the pass-through columns, 103 um from any fabric leaf. Its own leaf buffer after routing clocked it 115.6 ps early, and the fabric clock's skew reached 83.0 ps at FF against 80.
     - medium
     - The synchronizer stands at the west column beside ``rst_fabric_n``, where a column leaf clocks it, and its clear reaches the east column over a buffered wire.
     - ``make check-clocks`` on the fifth pass (clk_fabric skew 39.0 to 41.0 ps)
   * - 20
     - The pass-through clear nets left placement with about 100 gates a buffer over 41 um of the column, which the placement estimate passed and extraction read at 566 to 641 ps of slew against 320.
     - medium
     - Detailed placement builds the clear tree before repair, a buffer for each group of at most 24 gates and a driver for the group buffers. In the fifth pass the nets that repair left were split after it instead, which cleared the column's slew but left a chain of buffers on the reset that missed setup by 149.5 ps. A fanout bound for the whole design was tried and dropped, because it strung chains of fanout buffers on the loop's select nets.
     - sign-off's electrical check on the fifth pass (no column pin over the limit); the tree built in placement has not been through a routed pass
   * - 21
     - The wire estimates of placement and global routing were optimistic: setup went from -28.1 ps placed to -76.3 ps extracted in the fourth pass. Detours and vias, which a per-micron estimate leaves out, explain it; the per-layer values were close to extraction.
     - medium
     - The estimates take values measured on the extraction of a routed pass, and setup is repaired at global route with a margin for what remains.
     - runs/rc-measure.txt; the fifth pass's stage reports against its extraction
   * - 22
     - The clock nets above the leaf level were routed together with every other net, and the router left shapes on M2 to M4 beyond the 0.5 um pin-access reach: local nets between tree cells one or two um apart, joined on M2 and M3, and M5 track changes through short M4 jogs. The project rule check counted 92 on the release run of release 1.0, so ``make signoff`` failed as a whole. Routed alone with M2 to M4 obstructed except windows at every trunk pin, the trunk still left 22, each in or across a window opened for another trunk net.
     - medium
     - The detailed-routing stage routes the trunk first, in groups whose pin windows and global routes do not meet, each group alone in a session of its own with only its own windows open in M2 to M4, then every other net around it. The ECO stage keeps the trunk's wires, routes a touched trunk net again the same way, and ends by routing alone any trunk net still off M5 to M7 (doc/plan.rst, Clock trees).
     - the project rule check's clock-layer item on release 1.1's release run (tenth pass, runs/route-10.rst): 0 shapes off M5 to M7, after 0 on the trunk routed alone, 3 after the other nets and 5 after the ECO stage's reroute, which its last step routed alone
   * - 23
     - The trunk's routing in groups (finding 22) made every routing session as long as a whole-die pass of the router, whatever the group's size: the nets routed in earlier sessions stayed nets of the router's, with their wires, so its first iteration opened a worker wherever the trunk runs. Release 1.1's run took 4,974 s for the twelve groups, one net alone 264 s, and the ECO stage's last step 1,265 s for two nets; the router could also reroute a trunk net while routing the others, which is what left that step its two nets.
     - medium
     - Every routing call holds the wires in place: a net that keeps its wires leaves the router for the call, its shapes standing as obstructions near the routed nets, and gets its wire back afterwards, checked entry by entry (doc/plan.rst, Clock trees).
     - trial 12 on release 1.1's databases (runs/trial-12-hold.rst): trunk 1,695 s, no trunk net rerouted after its own session, the ECO stage's last step idle, ``make signoff`` passed as a whole; ``make route-hold-selftest``; not yet a clean-checkout run

Surviving mutants
=================

Sign-off's mutant check on the RTL since commit f1cc2ef leaves one more mutant alive: the scan-enable gate of the descriptor RAM's write enable held true, so that the RAM is written during scan shift. In the RTL ``scan_en`` drives nothing but the SRAM wrappers' gates and the clock gates' test enable, since the scan flops are inserted by the flow, so a bench run on the RTL with ``scan_en`` high would drive a mode that the RTL does not have. The gate matters only in scan shift, and there the scan shift simulation of the netlist sees it: it fails on any macro enable that is 1 or unknown during shift, and its failure test applies exactly this fault (one macro enable tied to ``scan_en``). The mutant check runs the bench alone, so the mutant stands in its report.

Before the scheduler's ticket logic was restructured (commit d8ad18a), the check also left two scheduler mutants alive; the code they lived in is gone. Neither can be seen at the ports for any legal input, for the reasons below, so no test can kill them. A third survivor of an earlier draw (a frame's pop mask with one bit inverted after a dead end) is killed by the ``backtrack`` case of bench run ``directed``, which sends seven mirror images of a box whose walks back up from a dead end through every slot.

.. list-table::
   :header-rows: 1

   * - mutant
     - why it cannot be observed
   * - depth bit 3 stuck at 0 in the comparison ``depth != 2`` of a slot's leaf pick
     - A slot's depth comes only from the ``DEPTH`` register, which accepts 1 to 9 and resets to 9. With bit 3 held at 0, depths 8 and 9 read as 0 and 1, which also differ from 2. Only a depth of 10 would read as 2, and that write is dropped. A slot uses the leaf pick only in its leaf-parent phase, which it reaches only after a start has loaded its depth.
   * - the fan-out item of the write-back decode held true, so that a leaf-parent write-back also takes it
     - That item changes the slot's phase only in the collect phase with one fan-out pending. A slot is never in that phase while one of its leaf parents is in flight, because the grant of its last leaf parent moves it on, and it returns to the fan-out phase only through the write-back of a frame expansion issued later in the same in-order pipeline. A new walk starts only after every write-back of the old one. A bench build of the mutant with a monitor for a leaf-parent write-back meeting a slot in the collect phase passed all twelve runs without the monitor firing, while a control monitor on the same write-back in the leaf-parent phase fired 25,071 times.
