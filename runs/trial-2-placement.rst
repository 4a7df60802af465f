===========================================
Trial 2: the traversal loop's placed timing
===========================================

Trial 1 left the placed design at -260.9 ps at SS, led by the synchronized core reset and the oldest-slot decode in IS. Trial 2 took the same flow stages (eight threads, ``make congestion``) through five more runs, each started from synthesis, with RTL and flow changes read off the worst paths of the run before. Every run kept the bench passing with unchanged cycle counts.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - worst setup (ps)
     - TNS (ns)
     - overflow (tracks)
   * - 2a
     - RTL of trial 1, flow with dont_touch global placement, kept register copies, the reworked grid
     - -594.3
     - -565.7
     - 350
   * - 2b
     - RTL 817f1e5, flow 6a5c84d (no ABC buffering, timing repair at detailed placement)
     - -126.0
     - -34.1
     - 1,496
   * - 2c
     - RTL 4a7de14, spine channel 24 um with a partial placement blockage
     - failed in legalization
     - 
     - 
   * - 2d
     - RTL 4a7de14, spine channel 24 um, flow 650dbb3
     - -65.1
     - -5.8
     - 248
   * - 2e
     - RTL daad15c, flow 650dbb3
     - -43.9
     - -0.13
     - 621

Hold before hold repair was -7.9 to -8.1 ps in every run. Run 2d placed 84,110 cells on a core of 233.5 by 146.1 um (die 235.7 by 148.2 um), sized from 81,592 cells after scan swap and the macros at 52%, with SLVT on 2.9% of cells after synthesis.

Run 2a: ABC's buffer chains
===========================

Run 2a came out 290 ps worse than trial 1. The worst path ran from a lane's survivor flop into a scheduler slot::

    10   33.5   97.7   97.3  327.3 v u_traversal._82792_/Y (BUFx3_ASAP7_75t_SL)
    10   37.1  157.1   88.3  415.6 v u_traversal._82793_/Y (BUFx2_ASAP7_75t_SL)
    10   29.7  128.1   93.6  509.2 v u_traversal._82794_/Y (BUFx2_ASAP7_75t_SL)
    10   33.7  143.3  107.4  616.6 v u_traversal._82795_/Y (BUFx2_ASAP7_75t_SL)
    10   34.9  150.2  114.8  731.3 v u_traversal._82796_/Y (BUFx2_ASAP7_75t_SL)
    10   33.0  147.8  139.8  871.1 v u_traversal._82797_/Y (BUFx2_ASAP7_75t_SL)
    10   31.2  134.6  107.3  978.4 v u_traversal._82798_/Y (BUFx2_ASAP7_75t_SL)

Each buffer drives nine loads and the next buffer, a serial chain built by the ``buffer -c`` step of the ABC script. The same chains stood on the IS-to-stack-address path and on the loop's RD-to-DS path. The step was removed, so that OpenROAD's electrical repair builds the fanout trees, and timing repair was added to detailed placement after electrical repair.

Run 2b: write-back fanout and the issue pick
============================================

Before repair, run 2b stood at -1,026 ps. The write-back fields (``stage_kind`` and the lane results) drove the next-state logic of all twelve slots through one buffer chain of repair_design (fanout 40 to 64 per stage, 170 ps each). After repair it reached -126.0 ps, with these units leading:

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - worst (ps)
     - start
   * - port
     - ``out_valid``
     - -126.0
     - synchronized core reset, through a chain of four repair buffers
   * - RD to DS
     - loop datapath
     - -120.9
     - descend steps selecting the lane rotation shift, then two carry-propagate adds
   * - IS
     - scheduler
     - -103.5
     - write-back kind decode into a slot's ticket
   * - 
     - leaf queue
     - -88.6
     - egress slot compared with the record's slot

The RTL changes for run 2c, each cycle for cycle the same at the ports: every slot registers its issue request from its next state; each box-axis step sum is one carry-save level and one add, and the rotation entries are shifted by the descend steps in RD; the traversal unit, the slot ring and the leaf queue take a registered copy of the core reset, so the synchronized reset keeps about 300 loads instead of 1,700.

Run 2c: a partial blockage that legalization cannot meet
========================================================

Run 2b's global route overflowed 1,496 tracks at the mouth of the 15 um spine channel, where about a thousand job-table pins leave. Run 2c widened the channel to 24 um and added a placement blockage of 50% density in it. Global placement and repair ran (-79.3 ps after repair), but detailed placement failed::

    [INFO DPL-0034] Detailed placement failed on the following 767 instances:
    [ERROR DPL-0036] Detailed placement failed.

The 767 cells were all of ingress, the descriptor queue and job setup, which global placement had put in the channel at the partial density and the detailed placer then had to move out. The blockage was dropped and the wider channel kept.

Run 2d
======

Run 2d met the congestion goal of the trial (248 tracks of overflow in 177 gcells, runs/trial-2-congestion.txt, doc/images/trial-2-congestion.png) and reached -65.1 ps, TNS -5.75 ns, against the trial target of -45 ps. The stage table is in runs/trial-2-detail-place-stages.txt:

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - worst (ps)
     - failing endpoints
   * - WB to IS
     - scheduler
     - -65.1
     - 90
   * - RD, DS, BC
     - loop datapath
     - -50.4
     - 72
   * - BC to RD
     - traversal control (stack write word)
     - -43.5, -39.9
     - 81
   * - 
     - egress, leaf queue
     - -28.0, -22.0
     - 7
   * - LA, LC
     - lanes
     - +27.6
     - 0
   * - port
     - ``out_valid``
     - +8.0
     - 0

The worst path runs from lane 0's survivor flop through 270 ps of repeaters to the scheduler, then through a slot's fan-out write-back and the leaf pick over all 64 bits of its table into the slot's ticket. The RD-to-DS path forms the level margin and adds it to the radius in one cycle, and the stack's write word is selected by the setup bubble, which depends on the push in the same cycle.

The next RTL changes are again the same at the ports: the pick for a fan-out write-back is taken over the table's other rows from registers, so the late lane results only choose between it and the lowest bit of their own row; the margin is formed in RD; and the push flag is registered a stage ahead and selects the stack's write word and address directly.

Run 2e
======

Run 2e, with those three changes (RTL daad15c, flow 650dbb3), placed 89,303 cells (taps and repair buffers included) on a core of 236.1 by 147.7 um (die 238.3 by 149.9 um), sized from 86,643 synthesized cells (72,056 in the traversal unit) after scan swap and the macros at 52%, with SLVT on 2.9% of cells. Timing repair took the design from -693.2 ps to -7.3 ps, and detailed placement left it at -43.9 ps with a total of -0.13 ns over 28 endpoints, within the trial target of -45 ps. Hold before hold repair is -8.0 ps. Global routing overflows 621 tracks in 406 gcells, most of them at the mouth of the spine channel (doc/images/trial-2-congestion.png), which detailed routing has to absorb or a later floorplan change has to remove::

    tns max -128.82
    wns max -43.88

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - worst (ps)
     - failing endpoints
   * - IS
     - traversal control (issue fields into RD)
     - -43.9
     - 1
   * - WB to IS
     - scheduler
     - -7.4
     - 24
   * - RD, DS, BC
     - loop datapath
     - -6.6
     - 2
   * - 
     - leaf queue
     - -0.2
     - 1
   * - LA, LC
     - lanes
     - +63.5
     - 0

The worst path now runs from the registered push flag through the setup bubble and the issue enable into the pick and the issue fields of RD. The run's stage table is in runs/trial-2-detail-place-stages.txt and its congestion summary in runs/trial-2-congestion.txt.

Not run here: clock tree, routing and the sign-off checks after placement.
