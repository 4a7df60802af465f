===================================================
Eighth pass: clean checkout, estimates in the ECO stage
===================================================

The eighth pass is ``make signoff SIGNOFF_ARGS=--record`` from a clean clone of commit 7206119, with an empty build folder and an empty HOME, at twelve threads. It was stopped by hand during the finish stage, after the ECO stage's second step had read -130.2 ps of setup at SS on the extracted wires, so it reached neither sign-off nor the own checks. It is recorded as a failed run.

What the pass changed
=====================

Only the ECO stage's first step (flow/eco_route.tcl) differed from the release run (runs/route-7.rst):

- hold margin 10 ps at the registers and 30 ps more at the ten macros' clock pins, as extra hold uncertainty on those pins during that repair only (20 ps everywhere in the release run);
- placement estimates for the nets that the repairs make or change (``estimate_parasitics -placement`` ahead of reading the extraction), where they had been timed by wire load model (EST-0027);
- slew repaired again after the hold repair, then hold and slew once more.

Every stage up to detailed routing repeated the release run exactly: detailed placement, the tree and detailed routing wrote databases equal byte for byte to the release run's (compared with cmp), and detailed routing read -29.0 ps at SS and +4.4 ps hold at FF on its extraction, as before.

Stages
======

::

    stage            seconds   notes
    synth                217
    scan                  14
    floorplan             10
    pdn                  118
    global_place         129
    stitch                18
    detail_place       1,339   database equal to the release run's
    cts                  723   database equal to the release run's
    global_route         868   +10.1 ps at SS and +6.3 ps hold at FF after repair, as before
    detail_route       3,364   database equal to the release run's; -29.0 ps at SS extracted
    eco_route          4,160   see below
    eco                  836   153 Vt swaps
    finish                     stopped by hand at 03:47:48 UTC

The same stages took longer than in the release run (detailed routing 3,364 s against 2,560) with the same thread count and the same results; no other job ran on the machine during detailed routing.

ECO stage
=========

From the stage reports (build/flow/reports/eco_route.txt and eco.txt of the clone):

::

    timing (ps)                                    SS setup   SS TNS (ns)   FF hold
    before the fixes, extracted                      -29.0       -0.70       +4.4
    after repair and legalization (estimates)        +15.4        0.00      +10.0
    extracted after the reroute (second step's read) -202.8      -2.02      +10.0
    after the second step's Vt swaps                 -130.2      -0.36      +10.0

The first step's own report read -177.8 ps after the reroute; the second step, which reads the extraction alone, read -202.8 ps. The difference is the placement estimate that the first step keeps active for changed nets, which overrode part of its final extraction. Hold repair added 41 delay cells, and 4 in its second round (803 in the same repair with wire load models), slew repair 347 buffers, and the slew count on the repair's parasitics ended at 0. The reroute ended with no router violation, and hold at FF was met with 10.0 ps to spare.

Cause
=====

The worst path at SS (read on the first step's database and extraction at three threads) runs from ``u_job_setup.g_result[6].value_q[4]`` through four HB4xp67 delay cells to ``g_bank[2]`` ``wdata_in[38]`` of the frame stack:

::

    hold8376/Y (HB4xp67)    31.1 fF   598.9 ps slew   317.1 ps   new in this step
    hold5185/A              wire                        67.1 ps
    hold5185/Y (HB4xp67)     0.9 fF                    166.9 ps
    hold5186/Y (HB4xp67)     1.4 fF                     88.2 ps
    hold8377/Y (HB4xp67)    10.3 fF   152.6 ps slew    174.9 ps   new in this step
    slack at SS: -202.8 ps

``hold8376`` stands at (205.25, 134.19) and its load ``hold5185`` at (183.01, 132.84), 23.6 um apart, which the placement estimate takes as about 5 fF. The routed net has 31.1 fF, so its wire runs far longer than the two cells' distance: the pins lie on both sides of the stack bank. ``hold8377``, at (205.63, 127.98), drives the bank's write-data pin on the bank's west edge from the bank's east side. The legalizer's reach in the flow is 3,000 sites by 600 rows (flow/backend.tcl, legalize), so a delay cell that repair puts at a crowded macro pin may land across the macro. With wire load models in the seventh pass the same repair used 803 smaller delays, and the reroute cost 23 ps of hold instead; with estimates it chose fewer, slower cells, and the ones that landed across a macro cost setup. Neither version of the repair knows where the legalizer will put a cell.

After the pass
==============

The first step goes back to the release run's version (20 ps of hold margin on every endpoint, commit 456d712), whose result is known: -4.1 ps at SS and -3.2 ps hold at FF after the reroute, +0.6 ps setup after the Vt swaps, and -3.1 ps hold at FF at sign-off on five stack-bank write-data pins. A third step (flow/eco_hold.tcl) mends what the reroute leaves: for each endpoint under 5 ps of hold, the smallest HB delay cell that meets it, placed at the endpoint's pin and legalized within 200 sites and 20 rows, the stage failing if a cell lands more than 10 um from its pin; a cell is taken out again if it would leave the endpoint under 10 ps of setup; only the touched nets are routed again. Its trial on the release run's database (runs/trial-8-eco-hold.txt) added six HB1xp67 cells 3.4 to 3.9 um from their pins and read hold +5.3 ps at FF and setup +0.6 ps at SS on its extraction, with no router violation; finished by the flow's finish stage in the same scratch folder, that database was judged ``SIGNOFF PASS`` by the sign-off command (29 passed; setup +2.5 ps at SS, hold +5.3 ps at FF; runs/trial-8-signoff.txt). The project's rule check on it still fails on clock layers (92 shapes). A clean-checkout run of the flow with the third step has not been made.
