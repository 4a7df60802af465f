=========================
First clock-tree runs
=========================

The first clock-tree stage ran on the placement of trial 2's fifth run (RTL daad15c) with the stage script as it stood in the working tree, not yet committed, at eight threads. It built the trees, repaired setup and hold with propagated clocks, and then failed to legalize. No database was kept, so this run decides only what the next one must change.

What ran
========

The SRAM clock pins were taken off ``clk_core`` while the tree was built and hung on the register tree after it, with one buffer for each macro (10 buffers for 15 pins). The builder made 14 buffers on the macro net before that, 592 for the 8,969 register sinks of ``clk_core`` (at least seven buffers deep) and 25 for ``clk_fabric``, each gated branch getting a tree of its own.

::

    [INFO RSZ-0094] Found 118 endpoints with setup violations.
        final | ... |   -9.460 |      -35.6 |      -17.6 |      2 | u_traversal.u_scheduler...
    [INFO RSZ-0046] Found 2961 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3873 hold buffers.
    [INFO DPL-0034] Detailed placement failed on the following 10 instances:
    [INFO DPL-0035]  u_ingress.beat_payload_q\[43\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.

Setup repair with propagated clocks reached -9.5 ps before legalization. Hold repair met a 10 ps margin with 3,873 buffers (2.1% more area); where they stand was not read. Ten ingress payload flops could not then be legalized.

Diagnosis
=========

Ingress sits in the 10 um channel between the descriptor queue and the first job-table macro, under the ``in_*`` pins. The failing flops are all of the 128-bit beat register, so the repair buffers inserted around it most likely filled the channel; this was not confirmed from the placement. The next run must give that channel room (a wider channel, or hold buffers kept out of it by a lower placement density there) before the tree stage is judged. Skew and insertion delay were not measured, because the stage stops before its report.

Second run
==========

The same script, with the last legalization's reach raised to 3,000 by 600 um (the default reach is 500 sites and 100 rows), ran on the same placement at eight threads in 1,327 s and wrote its database. The largest move was 40.2 um and the wire length grew by 1%. The stage's own report (runs/cts-2-report.txt), with propagated clocks and placement parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - ``clk_core`` insertion, min to max (ps)
     - ``clk_core`` spread (ps)
     - ``clk_fabric`` spread (ps)
   * - SS
     - -10.0
     - +22.9
     - 209.5 to 298.3
     - 88.9
     - 19.8
   * - TT
     - +67.2
     - +14.7
     - 163.8 to 238.9
     - 75.0
     - 19.7
   * - FF
     - +99.5
     - +5.2
     - 139.6 to 208.4
     - 68.8
     - 20.7

Insertion delay stays under the 350 ps limit at every corner. The spread of ``clk_core`` arrivals over its registers and macro clock pins is 88.9 ps at SS, over the 80 ps skew limit, and within it at TT and FF. Before repair the tree stood at -58.0 ps of setup and -79.9 ps of hold at FF. These figures are the stage's own, on estimated parasitics, not the project's clock check or sign-off's, neither of which has been run on this database. The report also gives a port offset of -38.7 ps for ``clk_core`` at SS, the stage's measure of the port registers' arrival against the mean; sign-off's clocks check holds port registers to 5% of the period or 30 ps of the mean, and has not been run.
