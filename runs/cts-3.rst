=================================
Clock trees, third run
=================================

The third clock-tree run started from the same placement as the first two (trial 2's fifth run, RTL daad15c, flow 650dbb3, eight threads) with the clock-tree script of the commit that adds this record, less the timing line taken before the last legalization. It wrote its database in 1,008 s.

What changed
============

The second run clocked the SRAMs late: the project's own reading of its database (late arrivals at SS, placement parasitics) put the five stack banks' read clocks at 310.9 to 321.0 ps against a register body of 255 to 290 ps, and the earliest sinks, the gated ingress registers, at 226.7 ps. Each SRAM was hung on the net above its nearest leaf buffer, and the pins stand 40 to 75 um from any leaf buffer, so that one wire took 45 to 60 ps. In this run each of the 15 SRAM clock pins gets a buffer of its own (BUFx16f), fed two levels above its nearest leaf buffer and placed beside that net's driver.

Result
======

From the stage report (build/flow/reports/cts.txt, propagated clocks, placement parasitics, each sink the mean of its early and late arrival):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk_core`` insertion, min to max (ps)
     - ``clk_core`` spread (ps)
     - ``clk_fabric`` spread (ps)
     - setup before repair (ps)
     - setup after repair and legalization (ps)
     - hold after repair (ps)
   * - SS
     - 209.5 to 270.0
     - 60.6 (88.9 in the second run)
     - 19.8
     - -57.9
     - -271.1
     - +22.9
   * - TT
     - 163.8 to 220.3
     - 56.4 (75.0)
     - 19.7
     - +66.9
     - +73.6
     - +14.7
   * - FF
     - 139.6 to 193.8
     - 54.2 (68.8)
     - 20.7
     - +104.0
     - +110.3
     - +8.0

The spread is now within the 80 ps limit at every corner on the stage's measure. The project's clock check, which takes late arrivals, was not run on this database.

Setup, however, broke in the last legalization. The log's own lines:

::

    final |       7 |     499 |      142 |      3 |   202 |    +0.1% |   -7.185 |  ...  u_traversal.u_scheduler.g_slot\[3\].ticket\[9\]$_SDFFE_PP0P_/D
    [INFO RSZ-0032] Inserted 3658 hold buffers.
    max displacement           40.9 u
    delta HPWL                    2 %

Setup repair ended at -7.2 ps; after hold repair and legalization the worst path read -271.1 ps. The 60 worst endpoints are all at the ingress and the descriptor queue: its SRAM's write data, address and enables, the ingress ready flag, the queue's count and tail, and the job-setup state. The worst, from ``u_ingress.beat_index_q[0]`` to ``u_desc_queue.u_ram.u_macro/wd_in[112]``, runs through three HB4xp67 hold buffers (73, 174 and 142 ps at SS), an AND5x1 with 26 loads and a 464 ps slew, and a NOR2 that stands at (55.8, 102.6) um, below the macro row, while the rest of the path is at y = 135 to 143 um in the 10 um channel between the descriptor queue and the job table.

Diagnosis
=========

That channel holds the ingress registers, the descriptor queue's pins, which face it, and the hold buffers that those pins need. The first run could not legalize ten ingress flops there; this one legalized by moving cells up to 41 um, out of the channel, and the stretched wires cost the 264 ps. Whether hold repair alone would have broken setup was not read, since the report took its timing only after legalization.

Fix for the next run
====================

- The channel between the descriptor queue and the job table grows from 10 to 20 um (the north row is then 209.6 um of the 236.1 um core).
- The stage report takes the timing after repair both before and after the last legalization.

These go into a new run from the floorplan.
