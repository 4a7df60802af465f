=============================================
Trial 2, sixth run: a wider ingress channel
=============================================

Why
===

The third clock-tree run (runs/cts-3.rst) lost 264 ps of setup when its last legalization threw ingress cells up to 41 um out of the 10 um channel between the descriptor queue and the job table. This run widened that channel to 20 um, which made the north row 209.6 um wide and moved the spine channel 5 um east, and ran the flow again from the floorplan (RTL daad15c, flow of commit eec7793, eight threads).

Result
======

The floorplan check passed on the stitched database (core 236.14 x 147.69 um, 52.0%, 16 chains). Placement, however, came out much worse than the fifth run's on the same netlist:

.. list-table::
   :header-rows: 1

   * - stage (SS, placement parasitics)
     - fifth run, 10 um channel
     - sixth run, 20 um channel
   * - detailed placement with repair, worst setup
     - -43.9 ps, TNS -0.13 ns
     - -116.4 ps, TNS -17.4 ns
   * - clock trees, setup after repair and legalization
     - -271.1 ps (runs/cts-3.rst)
     - -99.1 ps, TNS -4.93 ns (-98.4 ps before legalization)
   * - ``clk_core`` arrival spread, SS / TT / FF
     - 60.6 / 56.4 / 54.2 ps
     - 84.4 / 82.8 / 82.1 ps
   * - ``clk_fabric`` arrival spread, SS
     - 19.8 ps
     - 115.9 ps

The detailed placement's worst path (stage report, IS stage, 168 failing endpoints) starts at lane 3's survive flag at (172.6, 49.4) um, crosses the die west to a NAND2 at (63.1, 21.6) um and back east through four repair buffers to the scheduler's cells at (206 to 217, 38 to 47) um: the scheduler's reduction over the lanes was spread across the traversal unit's whole width. The RD-DS-BC loop stage read -87.7 ps with 225 failing endpoints. The ingress channel itself no longer crowded: the clock-tree stage moved no cell more than 37.5 um, and the ingress and descriptor-queue endpoints left the worst list.

Decision
========

A 5 um shift of the row was enough to change global placement this much, so the wider channel is not worth its cost on this netlist: the channel goes back to 10 um (flow/floorplan.tcl), and the legalization damage of the fifth run's tree is left to the global-route stage's repair, which was already running on that database (runs/route-1.rst). The run's stage reports were kept outside the repository; its databases are not kept.
