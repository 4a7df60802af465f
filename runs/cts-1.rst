==============================
First clock tree: a failed run
==============================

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
