run,date,commit,lanes,stage_reached,synth_cells,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,record
trial-1,2026-12-23,3d97a8f,8,global placement (no repair),81408,-304.9,-192.7,-7.9,not run,not run,10694,runs/trial-1-global-place.rst
trial-1b,2026-12-23,f90c7d4,8,detailed placement (electrical repair only),81408,-260.9,-132.3,-8.0,not run,not run,10694,runs/trial-1-global-place.rst
trial-2a,2026-12-23,3d97a8f RTL with the grid and placement scripts of 6a5c84d before timing repair,8,detailed placement (electrical repair only),81398,-594.3,-565.7,-7.9,350,not run,10694,runs/trial-2-placement.rst
trial-2b,2026-12-23,817f1e5 RTL with flow 6a5c84d,8,detailed placement with timing repair,79334,-126.0,-34.1,-7.9,1496,not run,not recorded,runs/trial-2-placement.rst
trial-2c,2026-12-24,4a7de14 with a partial blockage in the spine channel,8,failed in detailed placement (DPL-0036),81577,-79.3 before legalization,not recorded,not recorded,not run,not run,not recorded,runs/trial-2-placement.rst
trial-2d,2026-12-24,650dbb3,8,detailed placement with timing repair,81577,-65.1,-5.8,-8.1,248,not run,10948,runs/trial-2-placement.rst
trial-2e,2026-12-24,daad15c RTL with flow 650dbb3,8,detailed placement with timing repair,86643,-43.9,-0.13,-8.0,621,not run,11351,runs/trial-2-placement.rst
cts-1,2026-12-24,daad15c RTL with the clock-tree script before commit,8,clock tree (failed in legalization after repair),86643,-9.5 before legalization,-0.04,+10.0 after repair,not run,not run,not recorded,runs/cts-1.rst
cts-2,2026-12-24,daad15c RTL with flow/cts.tcl of this commit,8,clock tree with setup and hold repair,86643,-10.0,-0.02,+5.2 at FF,not run,not run,not recorded,runs/cts-1.rst
cts-3,2026-12-24,daad15c RTL with flow/cts.tcl of the commit adding runs/cts-3.rst,8,clock tree with setup and hold repair,86643,-271.1 after legalization (-7.2 before hold repair),-4.30,+8.0 at FF,not run,not run,not recorded,runs/cts-3.rst
trial-2f,2026-12-24,daad15c RTL with flow eec7793 (ingress channel 20 um),8,clock tree with setup and hold repair,86643,-116.4 after detailed placement; -99.1 after the tree,-17.4 after placement,+4.7 at FF after the tree,not run,not run,not recorded,runs/trial-2f.rst
route-1,2026-12-24,daad15c RTL with flow of the commit adding runs/route-1.rst,7 (global route) and 8,global route with repair,86643,-625.7 at SS with global-route parasitics (-55.7 before hold repair),-13.46,+16.8 SS / -4.0 FF,0,not run,not recorded,runs/route-1.rst
route-1-dr,2026-12-24,daad15c RTL with flow of the commit adding runs/route-1.rst,8,detailed route,86643,-677.6 at SS extracted,-15.39,-4.2 SS / -1.0 FF,0,0 router violations,not recorded,runs/route-1.rst
route-1-eco,2026-12-24,daad15c RTL with flow of the commit adding runs/route-1.rst,8,ECO stage and finish (GDS),86643,-1057.7 at SS extracted (worse than before the stage),-30.68,-7.8 at FF,0,0 router violations,not recorded,runs/route-1.rst
route-1-signoff,2026-12-24,daad15c RTL with flow of the commit adding runs/route-1.rst,8,sign-off in both modes: SIGNOFF FAIL (structure ir slack clocks electrical),86657,-1057.7 at SS,-30.55,-7.8 at FF,0,drc and lvs pass,12417,runs/route-1.rst and runs/route-1-signoff.txt
route-2a,2026-12-24,4e46df5 RTL with flow 56b495e,12,detailed placement (crashed in placeGroups2; scan_en setup -1010 ps across clocks),86993,not reached,not reached,not reached,not run,not run,not recorded,runs/route-2.rst
route-2,2026-12-24,4e46df5 RTL with flow 6c931bc,12,clock tree (skew 167.5 ps at SS); global route stopped by hand,86993,-77.8 after placement; -98.7 after the tree,-71.41 after placement,+11.8 SS / +2.0 FF after the tree,13 tracks after the first route,not run,not recorded,runs/route-2.rst
route-2-cts-trial,2026-12-24,4e46df5 RTL with flow ca86cf7 on route-2's placement,4,clock tree (spread 59.9 ps at SS),86993,-300.7 after legalization (-63.6 before),-5.71,-13.7 at FF,not run,not run,not recorded,runs/route-2.rst
route-3,2026-12-24,4e46df5 RTL with flow dbede9c,8,global route (stopped in repair: setup -686 ps and hold -247.7 ps with global-route parasitics),86993,-13.5 after placement; -100.7 after the tree (-2.6 before legalization),-0.38 after the tree,+17.1 SS / +4.5 FF after the tree,484 tracks after the first route,not run,not recorded,runs/route-3.rst
route-4-probe,2026-12-24,4e46df5 RTL with flow 6d56abc,8,clock tree (clk_fabric spread 80.9 ps at SS; 25 port registers beyond 50 ps); stopped in global route,86993,-28.1 after placement; 0.1 after the tree,-0.21 after placement,+22.1 SS / +8.4 FF after the tree,0 tracks after the first route,not run,not recorded,runs/route-4.rst
route-4-gr,2026-12-24,4e46df5 RTL with flow b1f785c,8,global route with repair,86993,-62.5 at SS with global-route parasitics,-2.29,+26.5 SS / -3.3 FF,0,not run,not recorded,runs/route-4.rst
route-4-dr,2026-12-24,4e46df5 RTL with flow b1f785c,8,detailed route,86993,-76.3 at SS extracted,-1.67,+21.9 SS / +4.9 FF,0,0 router violations,not recorded,runs/route-4.rst
route-4-eco1,2026-12-25,4e46df5 RTL with flow 422d444,8,ECO stage with full repair (70 router violations after 64 iterations; stopped),86993,not measured,not measured,not measured,0,70 router violations (36 shorts),not recorded,runs/route-4.rst
route-4-eco-open,2026-12-25,4e46df5 RTL with flow 5cb7447,8,ECO stage with Vt swaps only; finish; sign-off stopped (LVS: 1047 nets open),86993,-15.7 at SS (optimistic: open nets had no parasitics),-0.08,+22.0 SS / +4.9 FF,0,0 (no net routed again); 1047 open nets,not recorded,runs/route-4.rst
route-4-eco,2026-12-25,4e46df5 RTL with flow 6c4bd99,8,ECO stage with Vt swaps applied by swapMaster,86993,-31.6 at SS extracted,-0.40,+21.9 SS / +4.9 FF,0,0 (no net routed again),not recorded,runs/route-4.rst
eco-4-move,2026-12-25,4e46df5 RTL with an uncommitted flow/eco_route.tcl that preceded 94ff873 (far flops moved to their leaf; script edited during the run),8,ECO first step to detailed route and extraction; report section failed,86993,-192.0 at SS extracted (fabric reset path),-2.77,+21.6 SS / +5.8 FF,0,0 router violations,not recorded,runs/eco-4.rst
eco-4-route,2026-12-25,4e46df5 RTL with flow 94ff873,8,ECO first step: 2 new leaf buffers; 764 cells added or resized; north VDD strap; every wire routed again,86993,-34.3 at SS extracted,-0.87,+23.5 SS / +6.2 FF,0,0 router violations,not recorded,runs/eco-4.rst
eco-4,2026-12-25,4e46df5 RTL with flow 65d218e,8,ECO second step: 383 Vt swaps; new leaf flavours,86993,-33.5 at SS extracted,-0.40,+23.5 SS / +6.2 FF,0,0 (no net routed again),not recorded,runs/eco-4.rst
route-5-fanout,2026-12-25,f1cc2ef RTL with set_max_fanout 24 in detailed placement (uncommitted; dropped before 2b0d51a),8,detailed placement; clock-tree stage stopped on a script error,85987,-304.6 at SS (placement estimate),-33.58,not measured,not run,not run,not measured,runs/route-5.rst
trial-5-oldflow,2026-12-25,f1cc2ef RTL; global placement of 1413a28; detailed placement of 5d51c35 (3 threads),8,detailed placement,85987,-138.1 at SS (platform estimate),-9.70,not measured,not run,not run,not measured,runs/route-5.rst
trial-5-oldgp,2026-12-25,f1cc2ef RTL; global and detailed placement of 5d51c35 (3 threads),8,detailed placement,85987,-104.3 at SS (platform estimate),-9.22,not measured,not run,not run,not measured,runs/route-5.rst
route-5,2026-12-25,1413a28 (RTL f1cc2ef),8,make signoff: GDS and views; sign-off FAIL (slack and record) with electrical open; own checks pass but rules,85987,-149.5 at SS (sign-off),-8.84,-5.9 FF,0,0 router violations; DRC pass,12789,runs/route-5.rst
trial-5-ticket,2026-12-25,1413a28 with the restructured ticket logic (3 threads),8,global routing (detailed routing stopped),84980,+10.0 at SS after global-route repair (-2.8 after detailed placement),0.00,+3.8 FF,0,not run,not measured,runs/route-5.rst
route-6,2026-12-25,8c7083e,8,detailed routing (no ECO stage or sign-off),84993,-114.7 at SS extracted (-6.8 after global-route repair; -2.8 after detailed placement),-8.02,-8.7 FF extracted,0,0 router violations,not measured,runs/route-6.rst
clock-layers-2,2026-12-25,sixth pass's global_route.odb (8c7083e); runs/clock-layers-2.tcl (3 threads),8,clock nets routed alone,84993,not timed,not timed,not timed,0,0 router violations; 138 trunk shapes below M5 beyond reach,not measured,runs/clock-layers.rst
clock-layers-3,2026-12-25,sixth pass's global_route.odb (8c7083e); runs/clock-layers-3.tcl (3 threads),8,trunk routed alone with M2 to M4 obstructed except 0.25 um windows,84993,not timed,not timed,not timed,0,0 router violations; 46 trunk shapes below M5 beyond reach (0.10 um windows: 544 violations; stopped),not measured,runs/clock-layers.rst
route-7,2026-12-25,456d712 (release run: clean checkout; make signoff SIGNOFF_ARGS=--record; 14460 s),8,make signoff: GDS and views; sign-off FAIL (hold at FF; stale pending rows for setup; slew and record); own checks pass but rules (92 clock shapes),84993,+2.5 at SS (sign-off; -29.0 extracted after detailed routing; -4.3 after detailed placement),0.00,-3.1 FF,0,0 router violations; DRC pass,13344,runs/route-7.rst
trial-7-eco-hold,2026-12-25,flow/eco_route.tcl after 456d712 on the release run's detail_route.odb (6 threads),8,ECO first step (reroute; second step and sign-off not run),84993,-6.6 at SS extracted after the reroute,-0.02,+8.4 FF,0,0 router violations,not measured,runs/route-7.rst
route-8,2026-12-26,7206119 (clean checkout; make signoff SIGNOFF_ARGS=--record; stopped by hand in finish),8,ECO stage (both steps); no sign-off,84993,-130.2 at SS extracted after the Vt swaps (-202.8 after the reroute; -29.0 after detailed routing),-0.36,+10.0 FF,0,0 router violations,not measured,runs/route-8.rst
trial-8-eco-hold,2026-12-26,flow/eco_hold.tcl and finish.tcl of f5530c9 on the release run's eco.odb (456d712; 12 threads),8,ECO third step and finish; sign-off PASS (29 passed); check-rules fails (92 clock shapes); not a clean run,84993,+2.5 at SS (sign-off; +0.6 flow extraction),0.00,+5.3 FF,0,0 router violations; DRC pass,13345,runs/trial-8-signoff.txt
clock-layers-4,2026-12-26,third attempt's first-phase database (sixth pass's global_route.odb; 8c7083e); runs/clock-layers-4.tcl (3 threads),8,every other net routed around the trunk's wires with guides copied in the database,84993,not timed,not timed,not timed,0,0 router violations in 8701 s; trunk wires kept; project rule check: 22 clock shapes off M5 to M7 on 9 nets (same as the first phase),not measured,runs/clock-layers.rst
clock-layers-5,2026-12-26,sixth pass's global_route.odb (8c7083e); runs/clock-layers-5.tcl (3 threads),8,trunk routed in 20 groups with windows of each group's own; stopped in group 1 (DRT-0218),84993,not timed,not timed,not timed,0,group 0: 0 router violations in 1128 s; not judged,not measured,runs/clock-layers.rst
route-9,2026-12-26,c23dd33 (clean checkout; make signoff SIGNOFF_ARGS=--record; release run),8,sign-off PASS (27 passed) and PASS under --release (28 passed); make signoff fails on check-rules (92 clock shapes),84993,+2.5 at SS (sign-off),0.00,+5.3 FF,0,0 router violations; DRC pass,13345,runs/route-9.rst
trial-10-trunk,2026-12-26,"flow of 03370ea (trunk routed first, by groups) from detailed routing on, on the release run's databases (c23dd33; 12 threads)",8,"sign-off FAIL on electrical alone (one pin 4.1 ps over the slew limit at SS, 27 passed); check-rules passes (0 clock shapes off M5 to M7); not a clean run",84993,+3.2 (sign-off),0.00,+6.0 (sign-off),0,0 router violations in every session; DRC pass,13345,runs/trial-10-trunk.rst
trial-11-slew,2026-12-26,"third ECO step with slew repair, finish, views and make signoff of bfe120a on trial 10's eco.odb (12 threads)",8,"make signoff passes as a whole (SIGNOFF PASS, 28 passed; every own check and failure test); not a clean run",84993,+3.3 (sign-off),0.00,+6.0 (sign-off),0,0 router violations; DRC pass,13345,runs/trial-11-slew.rst
route-10,2026-12-27,bfe120a (clean checkout; make signoff SIGNOFF_ARGS=--record; release run of release 1.1),8,"make signoff passes as a whole: sign-off PASS (27 passed, record written) and every own check and failure test; --release PASS (28 passed) on this build",84993,+3.3 at SS (sign-off; +1.4 flow extraction),0.00,+6.0 FF,0,0 router violations in every session; DRC pass,13345,runs/route-10.rst
trial-12,2026-12-27,ef5c2be on copies of release 1.1's databases up to global routing (not a clean checkout),8,"make signoff passes as a whole on the trial build: sign-off PASS (29 passed) and every own check; trunk 1,695 s (4,974 in release 1.1), detailed routing 4,857 s, ECO first step 4,389 s",84993,+2.1 at SS (sign-off; +1.5 flow extraction),0.00,+6.9 FF,0,0 router violations in every session; DRC pass,13343,runs/trial-12-hold.rst
route-11,2026-12-27,"stages of 776ddc2 (clean checkout, 12 threads); make signoff SIGNOFF_ARGS=--record of 35a8610 on that build; release 1.2",8,"make signoff passes as a whole: sign-off PASS (27 passed, record written) and every own check and failure test; scan_en timed in shift mode (hold +69.4 ps at FF); clock check over 11,616 sinks; --release not run",84993,+2.1 at SS (sign-off; +1.5 flow extraction),0.00,+6.9 FF,0,0 router violations in every session; DRC pass,13343,runs/route-11.rst
route-12,2026-12-28,"9b0b523 (clean checkout, 12 threads, one uninterrupted make signoff SIGNOFF_ARGS=--record); release 1.3",8,"make signoff passes as a whole: sign-off PASS (27 passed, record written) and every own check and failure test; --release PASS (28 passed) on the same build; databases byte-identical to route-11",84993,+2.1 at SS (sign-off; +1.5 flow extraction),0.00,+6.9 FF,0,0 router violations in every session; DRC pass,13343,runs/route-12.rst
