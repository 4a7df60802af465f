=======================================
Clock layers, second and third attempts
=======================================

The rule is that every clock net above the leaf level routes on M5 to M7. The fourth and fifth routed passes left 92 and 124 clock shapes off those layers, beyond the project rule check's pin-access reach of 0.5 um from a cell of the same net. The first attempt, three sites of placement padding beside each tree cell (fifth pass), did not reduce them. The second attempt asks whether the shapes come from competition with the signal wires: the clock nets of the sixth pass's globally routed database (commit 8c7083e) were routed alone, with every other net held back as special and its guides cleared, by the script runs/clock-layers-2.tcl at three threads.

Result
======

The router ended with no violation after 1,567 s. The detailed-routing stage's own layer check (shapes below M5 farther than one gcell, 0.57 um, from a pin of the net) then counted:

::

    clock nets routed alone       138 shapes on 59 nets; 20 nets with no wire on M5 to M7 (26 shapes),
                                  39 nets that reach M5 to M7 (112 shapes)
    sixth pass, all nets routed   134 shapes on 63 nets; 20 nets with no wire on M5 to M7 (30 shapes),
                                  43 nets that reach M5 to M7 (104 shapes)

The count does not fall when the signal wires are absent, so the shapes do not come from congestion. Reading the wires of three of the nets shows two causes:

- Local nets. A tree buffer that drives clock gates one or two um away (for example ``clknet_leaf_7_clk_core``, a leaf buffer of the first-level tree driving four clock gates of the egress unit, and ``u_job_setup.rotation_clk``, a clock gate driving the buffer beside it) gets no global route above its pins, and the detailed router joins the pins on M2 and M3 with runs of about 1.2 um. Such a run lies within reach of neither cell.
- Track changes. Nets that do run on M5 change M5 tracks by 0.1 to 0.2 um through short M4 jogs (for example ``clknet_leaf_0_clk_core`` at (55.3, 129.6) and (55.3, 130.6)), one to two um from the nearest pin, where M6 would serve as well.

Neither is pin access, and the reach of the check stays at 0.5 um.

Third attempt: M2 to M4 obstructed around the trunk
===================================================

The third attempt gives the router no choice. The script runs/clock-layers-3.tcl routes the nets above the leaf level alone, as above, but first covers M2, M3 and M4 over the whole die with obstructions, except a window around each pin of those nets, so that the router can only drop a via stack at a pin and must run on M5 to M7 between pins. It then takes the obstructions away, reads the global routes of every net back, and routes every other net around the trunk's wires (second phase). Same database, three threads:

::

    window around each pin   obstructions   first phase (trunk alone)
    0.25 um                  21,297         0 violations after 1,876 s; 46 shapes beyond reach
    0.10 um                  17,892         544 violations after eight iterations (45 min), stopped

With windows of 0.25 um the count fell from 138 to 46. What remains is again local: clock gates and buffers so close that their windows touch, so that an M2 run between them stays inside the union of the windows (``clknet_leaf_7_clk_core``, the egress unit's clock gates), and short M4 jogs inside a window. Windows of 0.1 um left the via stacks too little room and did not converge. The second phase, which shows whether the router keeps the trunk's wires when it routes the signals, was started with 0.25 um windows at three threads and stopped at once: the router refused the global routes read back from the guide file (DRT-0218, a guide not connected to its net), so that phase was not judged. The class stays open in signoff/pending. The next step is to keep the signal nets' guides in the database instead of clearing and reading them back, by routing the trunk in a copy of the database and copying its wires into the original before its detailed routing.
