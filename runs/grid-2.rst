===========================
Power grid study after the first routed pass
===========================

The first routed pass failed sign-off's static IR drop check with 8.16% on VDD (57.1 mV) and 7.67% on VSS against 3% (runs/route-1.rst). The worst nodes were the five frame-stack register files, 24 mV below the cells beside them, while the average drop was 3.4 mV.

Cause
=====

The current reaches M8 from the M5 straps through single-cut stacks of VIA56, VIA67 and VIA78 in series, 28.2 ohm each with sign-off's via resistances. The core's M5 straps pass over every macro at a 3.072 um pitch, so an 8.36 um wide register file had two or three straps of each net above it, and a stack only where a strap crossed one of the three M8 rows of its net over the macro: six working stacks a net for ``g_bank[3]``. Sign-off's own current file showed 1.65 to 1.70 mA in each, and 1.70 mA through 28.2 ohm is 48 mV of the 57.1. The M4 to M5 vias (88 to 132 a net on each register file) were not the limit.

Sign-off's instance powers give each register file 9.05 mW, each 256x32 RAM 6.09 mW and each 64x256 RAM 9.1 mW: the power run's own figure for the macro plus the specification's macro power, which the configuration's ``power.macro_mw`` adds to each instance. The specification states 3, 3 and 6 mW for analysis. The grid was designed against sign-off's figures, the stricter of the two.

Fix
===

Each register file and each 256x32 RAM gets a macro grid of its own with M5 straps on the reserved-track period (flow/pdn.tcl, commit 0166fb7): a pair every three M7 periods (0.576 um) over a register file and every four over a 256x32 RAM, joined to M8 by the core's single-cut stacks, so that every stack still lands between reserved tracks. pdngen counts a macro grid's offset from the macro's edge, hence one grid a macro. The macro halos are set aside while pdngen runs, since it took the abutting neighbour's halo out of a register file's grid, and restored after. The 64x256 RAMs keep the core straps: they were not limiting, and most of the wiring that crosses macros runs over them. A register file now has 14 to 15 straps, 616 to 660 M4 to M5 vias and 42 to 45 stacks a net.

Estimate
========

The figures below come from OpenROAD's analyze_power_grid on a pre-route database: the grid built by each version of flow/pdn.tcl on the first pass's floorplan, every instance placed as in the first pass's routed database, sign-off's layer and via resistances, and the block's M9 pin shapes as sources. With sign-off's instance powers and the old grid the method reproduced sign-off's figures exactly. It is an estimate, not a sign-off result, and the sign-off check has not run on the new grid.

.. list-table::
   :header-rows: 1

   * - grid
     - sign-off's powers, VDD
     - sign-off's powers, VSS
     - specification's macro powers, VDD
     - specification's macro powers, VSS
   * - first pass
     - 57.1 mV, 8.16%
     - 53.7 mV, 7.67%
     - 20.0 mV, 2.86%
     - 18.7 mV, 2.68%
   * - own straps (0166fb7)
     - 16.9 mV, 2.42%
     - 17.4 mV, 2.48%
     - 17.0 mV, 2.43%
     - 10.2 mV, 1.45%

Other versions were tried on the same method. Straps at four periods over every small macro, with the halos kept, read 3.49% and 3.60%, and with the halos set aside 2.77% and 2.95%. Register files at two periods read 1.96% and 2.05% but leave no vertical M5 or M7 track over the banks, where the first pass had 2.27 mm of M5 signal wire. M8 straps of 2.0 um got no M5 to M8 stacks at all from pdngen, and two-row stacks put 1,575 shapes on reserved tracks. The 256x32 RAMs at two periods, or with an uneven pair, put stacks off track at the south edge's M8 strap.

The grid stage's own checks pass on the new grid: no shape within spacing of a reserved track (0 of 16,368 on M6 and M7), no unconnected supply pin, and check_power_grid on both nets. Routing and DRC over the new straps have not run yet.

On the frozen floorplan (second pass, core 236.628 by 147.960 um) the same script failed its own check, ``36 grid shapes within spacing of a reserved track``, after many ``[WARNING PDN-0195] Removing 2 via(s) between M4 and M5 at (113.2050 um, ...) for VSS`` at the west edge of the south 256x32 RAM. The macro grids were taken back out (6c931bc), so the second pass runs on the first pass's grid.

Every flagged shape was an M6 pad of an M5 to M8 stack at y = 1.354 um under the two south 256x32 RAMs. The south VSS M8 strap (y 0.604 to 1.604) lies half over those RAMs, whose edge and lowest supply bar are at y 1.104. pdngen puts a stack in the middle of the overlap of an M5 and an M8 strap. Where it stretched the macro's strap over the whole M8 strap, the stack landed at 1.104, between reserved tracks; where it did not, at 1.354, within spacing of the reserved M6 track at 1.296. It stretched only the straps that stood at least about 384 nm from a core strap position, and the frozen outline moved the RAM 0.216 um, which put every other strap 192 nm from one. The first version had passed on the first pass's floorplan by that chance. Its first strap also overhung the end of the RAM's pin bars, so pdngen dropped that strap's M4 vias (PDN-0195), and a register file abutting its mirror lost one VSS strap.

The second version (commit 7e9ccec) sets each macro's straps from its supply pins: the first legal position where the whole strap stands over the pins and one reserved-track period clear of the macro's sides, and only as many pairs as fit. While pdngen runs, a V6 obstruction covers each M8 strap that crosses an end of a macro's straps, across that macro, so that no stack lands on a half-covered strap; each south RAM gives up its lowest row of VSS stacks and keeps 40 a net. On the frozen floorplan the grid stage's checks pass (0 of 16,068 shapes on M6 and M7 near a reserved track, no unconnected supply pin, check_power_grid on both nets, no PDN-0195 warning). On ten copies of the frozen floorplan with macros shifted by -0.216 to +0.456 um, and some moved so that an M8 strap crosses a register file's top or a RAM's bottom edge, it flagged no shape, where the first version flagged 36 to 236.

With the same estimate as above, the first pass's cells on the frozen floorplan read:

.. list-table::
   :header-rows: 1

   * - grid on the frozen floorplan
     - sign-off's powers, VDD
     - sign-off's powers, VSS
     - specification's macro powers, VDD
     - specification's macro powers, VSS
   * - first pass's grid (second pass's pdn stage)
     - 42.2 mV, 6.03%
     - 54.3 mV, 7.75%
     - not run
     - not run
   * - own straps, second version
     - 16.6 mV, 2.37%
     - 18.2 mV, 2.60%
     - 15.0 mV, 2.14%
     - 10.1 mV, 1.44%

The second pass's placement gave the same 2.37% and 2.60% with sign-off's powers, though only 109.6 of the 123 mW could be matched by instance name. These remain estimates: sign-off's IR check, routing and DRC over the new straps have not run.
