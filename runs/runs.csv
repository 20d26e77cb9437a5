run,commit,stage,n_regions,synth_cells,placed_cells,utilization_pct,wns_clk_core_ps,wns_clk_net_ps,tns_ps,hold_ps,overflow,drc,die_area_um2,std_cell_area_um2,notes
r00,1e01357+,7_place,8,49901,55505,54.6,29.8,232.4,-244.6,,,,,,"ideal clocks; clk_cfg -244.6 ps was a scan link from a net lockup latch into a cfg flop, cured by ordering chains net, core, cfg"
r01,7bcefe9,7_place,4,44237,49369,54.9,27.9,142.3,0.0,,,,,,"ideal clocks; sizing run that set N_REGIONS = 4"
r02,52c232b,signoff,4,44237,60404,58.2,9.4,47.7,0.0,3.3,0,59,33078.375,,"first whole sign-off on the routed GDS; setup and hold figures are sign-off's worst over modes at SS and FF"
r03,5725412,signoff,4,44059,60542,58.2,12.1,,0.0,5.9,0,0,33078.375,10260,"sign-off from a clean checkout with --record; new grid and flow constraints; IR 0.992%; failed only structure and crossings (unlisted), which pass at 34f5877, and the open sdc limit row"
r04,a809f2d,signoff,4,44059,60542,58.2,12.1,,0.0,5.9,0,0,33078.375,10260,"whole sign-off on the r03 layout with the crossing and structure lists; SIGNOFF OPEN, 28 passed, record within 2% of runs/signoff.csv, only the sdc limit row open"
r05,8281d6a+,11_final,4,,,,4.4,,,,,,33078.375,,"clk_core trunk trial on the layout of 8281d6a, with trial scripts not committed; setup figure is the flow's own on the routed trunk layout (baseline +8.2, sign-off slack run on the baseline +12.1); clk_core hold at FF +11.3 (baseline +10.6); the trunk left the specification"
r06,c75d752,signoff,4,44059,60542,58.2,12.1,,0.0,5.9,44,0,33078.375,10260,"closure sign-off from a clean checkout with the ECO stage (nothing to repair) and the views; SIGNOFF PASS, 29 passed; overflow is the global route's last round, resolved by the router"
r07,64277ee,signoff,4,44059,60542,58.2,12.1,,0.0,5.9,44,0,33078.375,10260,"release 1.0 (tag v1.0) from a clean checkout: make views, then make signoff with --release; SIGNOFF PASS, 30 passed, record 21 of 21 within 2%"
r08,e592dce,signoff,4,44190,57170,57.4,38.7,,0.0,5.7,0,0,33078.375,,"release 1.1 candidate from a clean checkout with --record, scan flops open to repair; ended by a stop meant for another run after ir, before clocks, sdc, constrained, exceptions and goals, so no verdict and no record; rebuilt and check-views failed on the 1.0 Liberty; power 72.28 mW over 1.0, which sent the scan flops back out of repair; 4,142 HB cells; overflow 0"
r09,ab9a934,signoff,4,44627,56890,57.2,26.8,,0.0,4.2,0,0,33078.375,9971.7,"release 1.1 sign-off from a clean checkout with --record; SIGNOFF PASS, 29 passed, every own step passing; 4,094 HB cells (1.0: 9,477); global route overflow 0 (1.0: 44 tracks); power 71.51 mW; IR 1.140% and 1.110%; worst setup is now an inner core path, west inputs +108.9 ps and outputs +62.7 ps in the flow's func timing"
r10,0aaa437,signoff,4,44627,56890,57.2,26.8,,0.0,4.2,0,0,33078.375,9971.7,"release 1.1 from a clean checkout: make views, then make signoff with --release; SIGNOFF PASS, 30 passed, record 21 of 21 within 2%, every own step passing"
r11,efd6f94,signoff (ECO 1),4,44332,57293,57.4,25.8,,0.0,4.3,,0,33078.375,10024.2,"ECO 1 on the r10 database of release 1.1, lre_eco1 sign-off with --record; SIGNOFF PASS lre_eco1, 30 passed; 835 cells added, 432 removed, 0 moved, 2,745 nets rerouted (at most 2,912); 71.53 mW; IR 1.140%; earlier trials of the ECO stage recorded in r11-eco1-trials.rst"
r12,6e342fa,signoff (1.1 and ECO 1),4,44332,57293,57.4,25.8,,0.0,4.3,,0,33078.375,10024.2,"release 1.2 from a clean checkout: make signoff with --release on both configurations; SIGNOFF PASS lre, 30 passed, and SIGNOFF PASS lre_eco1, 31 passed, nothing open, record 21 of 21 and 19 of 19, all 27 own steps passing; the rebuilt 1.1 DEF equals r10's"
r13,cccf99e+,9_grt,4,45422,58746,57.6,-57.3,109.5,-213.1,10.0,0,,33078.375,,"trial of the ECO 1 RTL at clk_core 833.333 ps with the derived flow constraints (west at 360 ps), make trial-1200 THREADS=8, to global route only; setup, TNS and hold figures are the flow's own 9_grt.timing.rpt; in the func and capture constraints at SS -56.1 ps on 12 west outputs only (core +5.8 ps), hold at FF +8.4 ps, 5,859 hold cells, SLVT 4.5%; release 1.1's layout timed at 833.333 ps gives -40.3 ps on 40 core ends and 2 west outputs"
r14,6e342fa,eco1-views,4,44332,57293,57.4,,,,,,,33078.375,,"release 1.2 rebuilt at its own commit in a fresh clone with no lock beside it, make eco1-views THREADS=4 in 394 s; 12_eco.def and 13_eco1.def byte for byte r10's and r12's, views equal the committed ones; --only lock,design: lock N/A, SIGNOFF PARTIAL"
r15,0b810f7,bench,4,,,,,,,,,,,,"amended bench patch of 1.2: lre_eco1 and lre_1200 --only lock,design,bench,coverage,mutants both pass (coverage 99.907/99.389%, mutants 27 of 30); make bench-periods passes ack1000 at 0.888889 and commitwrap at 0.833333 ns, replays at 0.80 ns fails on the count race V2"
r16,e05dbd6,bench,4,,,,,,,,,,,,"folded RTL, bench and model of 1.2: lre and lre_1200 --only lock,design,bench,coverage,mutants both pass (18 of 18 bench items, 27 of 30 mutants, same survivors as r15); early run of lre_1200 with the per-grade mode files passes sdc, constrained, exceptions on an older 7_place.def"
r17,e05dbd6,12_eco,4,45422,,57.3,-24.0,112.8,-24.0,10.7,,,33078.375,,"released flow at 833.333 ps on the folded RTL, make gds THREADS=8; global route as trial r13 (-57.3 ps on 59 west outputs); after route and ECO one end left, u_frontend.ready_q to sn_ready (RVT scan flop, clock 285.7 ps), which the ECO cannot size; record r17-grade1200-layout.rst"
r18,aba9307,signoff (slack and electrical at 1.2 GHz),4,45422,57003,57.1,26.3,99.3,0.0,10.1,0,0,33078.375,,"grade flow on the folded RTL: 70 west output flops SDFHx4 SLVT held at the west edge with the core reset synchronizer, root buffers beside the OCC, west-edge cap 277 ps met unaided (257.8 ps), rail-end straps; sign-off at 1.2 GHz setup +34.8 ps, west out +49.0 ps, hold +6.2 ps; SLVT 3.0%, 4,560 HB cells"
r19,66fd5a6,signoff (slack and electrical at both grades; clocks at 1.125 GHz; power and ir),4,45696,57473,57.4,16.1,100.5,0.0,10.1,0,0,33078.375,,"grade flow on the grade RTL from main; sign-off setup +16.9 ps at 1.2 GHz and +72.4 ps at 1.125 GHz (both sn_valid to ready_q), west out +69.5 and +125.1 ps, hold +6.2 ps; clk_core 281.2 ps insertion and 30.4 ps skew at SS, west-edge 263.0 ps; SLVT 3.0%, 4,592 HB cells; IR 0.976%/0.996% at 1.125 GHz and 1.004%/1.032% at 1.2 GHz (VDD/VSS), worst at SRAM supply pins; power 72.06 and 75.01 mW, over the 71.8 and 74.8 mW budgets"
r20,7376005,signoff (lre and lre_1200 whole),4,45696,57473,57.4,72.4,,0.0,6.2,0,0,33078.375,10030,"make signoff THREADS=8 --record from a clean clone; layout byte for byte r19; 18 of 18 own steps pass; SIGNOFF FAIL lre, 27 passed: crossings fails on the core reset port copy fed from the first synchronizer stage, power 72.06 and 75.01 mW over the 71.8 and 74.7 mW goals (open); lre_1200 the same, 27 passed; LEF equals release 1.1's"
r21,0b27ef8,signoff (lre and lre_1200 whole),4,45593,57445,57.3,102.9,,0.0,1.1,1,0,33078.375,10013,"make signoff THREADS=8 --record from a clean clone on a new machine, 66.5 min; reset port copy cleared by sync_q[1] and no chain tail on a crossing source; 18 of 18 own steps pass; SIGNOFF PASS lre and lre_1200 (29 passed); setup +102.9 and +47.3 ps, hold +1.1 ps at FF shift; power 71.72 and 74.64 mW; clk_core tree 885 buffers against 979 in r20; one M6 edge one track over the reduced capacity at global route; record r21-crossing-power.rst"
r22,5f85e02,signoff (lre and lre_1200 whole),4,45593,57494,57.3,104.5,,0.0,0.9,0,0,33078.375,10015,"make signoff THREADS=8 --record from a clean clone, 66.5 min; M6 keeps 10% for the router; 18 of 18 own steps pass; SIGNOFF PASS lre and lre_1200 (29 passed); setup +104.5 and +48.9 ps, hold +0.9 ps at FF shift; power 71.76 and 74.69 mW; global route overflow 0; record r22-release-candidate.rst"
r23,04dfcb7,signoff --release (lre and lre_1200 whole),4,45593,57494,57.3,104.5,,0.0,0.9,0,0,33078.375,10015,"make signoff THREADS=8 --release in the clone of r22, 41.1 min; 18 of 18 own steps pass; record finds r22 figures; SIGNOFF FAIL lre and lre_1200, 29 passed, failed: mutants (locked bench 24 of 30, 80% against 85%); record r23-release-attempt.rst"
r24,5f85e02,mutant probe (locked bench),4,,,,,,,,,,,,"third attempt at the release mutant bar: sign-off's mutant build of the locked bench, survivors 6 8 11 21 26 29, all 13 runs at seeds 1 to 16 and both core periods, 2496 runs, none caught; record r24-mutant-scan.rst"
r25,e702076,signoff --release (lre and lre_1200 whole),4,45593,57494,57.3,104.5,,0.0,0.9,0,0,33078.375,10015,"make signoff THREADS=8 --release from a clean clone, 62.5 min; 19 of 19 own steps pass (check-grade-views new); GDS, netlist and SPEF equal r22's byte for byte; record finds r22 figures; SIGNOFF FAIL lre and lre_1200, 29 passed, failed: mutants (80%, listed in tb/pending); release 1.3, not signed off at a release; record r25-release.rst"
r26,7376005,8_cts (probe),4,45696,,,,,,,,,,,"tree-stage rebuild of r20's commit at 8 threads beside r25's database: clk_core root net 13230 sinks both, 897 against 807 tree buffers (869 against 776 leaves), 15.2 against 17.1 sinks a leaf at every leaf wire length, sink density equal (16th-neighbour distance 2.96 against 2.93 um); the extra buffers come from the tree builder's clustering, not from density; record r26-tree-buffers.rst"
r27,a3fc822,views (shift and capture),4,,,,,,,,,,,,"shift and capture Liberty at SS and FF from r22's database, one mode and corner a session: none equals the func model (shift: 23 inputs with arcs, outputs from scan_clk; capture: ring ports, rst_cfg_n and scan_out[15] from scan_clk), so all four ship; the 1.2 GHz builds differ in leakage and minimum period alone, so one set of six serves both grades; record r27-test-mode-views.rst"
r28,ec5eacd,signoff --release (lre and lre_1200 whole),4,45593,57494,57.3,104.5,,0.0,0.9,0,0,33078.375,10015,"make signoff THREADS=8 --release from a clean clone, 71.2 min; 20 of 20 own steps pass (bench-latencies new: 4 and 1 core cycles at both grade periods); GDS, DEF, netlist and SPEF equal r22's byte for byte; six Liberty models rebuilt equal; record 19/19 and 21/21; SIGNOFF PASS lre and lre_1200, 30 passed each, mutants 26 of 30 and 20 of 20 by the main bench alone; release 1.3.1; record r28-release-1.3.1.rst"
r29,de01c09+,power split (r22 layout),4,,,,,,,,,,,,"make power-split and power-bad-cases on r22's DEF, netlist, SPEF and SAIF; TX crossing 12.78 mW of registers and leaves at 1.125 GHz (51.8% of clk_core register power); record r29-register-groups.rst"
r30,c31e258+,9_grt (trials),4,38955,50508,,,,,,0,,33078.375,,"gated RTL to global route, five tree-stage trials: group chain walk (SI hold cells 5128 to 61), gates detached and tapped back (gated 311.1 against ungated 298.9 ps), gates fixed at the crossing centre, leaves sized to BUFx4 (sign-off power 64.3 to 59.43 mW); record r30-gated-trial.rst"
r31,0931c80,signoff (lre and lre_1200 whole),4,38949,50362,,79.4,,0.0,2.9,0,0,33078.375,9014.6,"make signoff THREADS=8 --record, 44.8 min; 20 of 22 own steps (unit-tests and power-bad-cases failed on release 1.3.1 names, mended in cabe87b); SIGNOFF PASS lre and lre_1200 (29 passed); power 59.43 and 61.52 mW, setup +79.4 and +23.8 ps; record r31-record-1.4.rst"
r32,782c188,signoff --release (lre and lre_1200 whole),4,38949,50362,54.0,79.4,,0.0,2.9,0,0,33078.375,9014.6,"make signoff THREADS=8 --release from a clean clone, 61.5 min; 22 of 22 own steps pass; GDS, DEF, netlist, SPEF, LEF and six Liberty models equal r31's byte for byte; record 19/19 and 21/21; SIGNOFF PASS lre and lre_1200, 30 passed each, mutants 26 of 30 and 20 of 20 by the locked bench; power 59.43 and 61.52 mW; release 1.4; record r32-release-1.4.rst"
r33,3f25a86,13_eco2 (trials),4,38949,50362,,49.6,,,,,0,33078.375,,"ECO 2 stage of 1.4.1 on r32's routed database, four trials: -55.5 ps on the new paths at 1.2 GHz with the flow constraints (order of choice, TIMEOUT address through a loaded inverter), +49.8 ps after reordering and moving the read data cut, version bit 0 on its second pin, equivalence by register name; record r33-eco2-trials.rst"
r34,4842795,signoff --record (lre_eco2 and lre_eco2_1200 whole),4,38949,50362,54.0,79.4,,0.0,2.9,0,0,33078.375,9014.6,"1.4.1 steps of make signoff THREADS=8 with --record, 44.4 min; 19 of 19 own steps; SIGNOFF PASS lre_eco2 and lre_eco2_1200, 30 passed each; 0 cells added, removed, resized or moved, 68 nets rerouted; power 59.42 and 61.54 mW; new paths +105.2 and +49.6 ps; record r34-record-1.4.1.rst"
r35,e37000e,signoff --release (lre lre_1200 lre_eco2 lre_eco2_1200 whole),4,38949,50362,54.0,79.4,,0.0,2.9,0,0,33078.375,9014.6,"make signoff THREADS=8 --release from a clean clone on a new machine, 97.5 min; 42 of 42 own steps pass (22 of 1.4, 20 of 1.4.1); the twelve Liberty models and the LEF equal the committed ones; record 19/19 and 21/21 in each grade; SIGNOFF PASS lre and lre_1200 (30 passed each), lre_eco2 and lre_eco2_1200 (31 passed each); 0 cells added, removed, resized or moved, 68 nets rerouted; power 59.42 and 61.54 mW; release 1.4.1; record r35-release-1.4.1.rst"
r36,34ea744,12_eco,4,40005,51533,54.7,21.2,118.7,0.0,10.3,0,0,33078.375,,"first layout of the two repairs; at 13de2cd the sweep's age compare into the 256 aged flags was the latest placed path (+30.9 ps), registered in 34ea744 (+30.5 ps, retire base); LEF equal, six new Liberty models; lre_1200 slack, electrical and power PASS, 62.524 mW, setup +25.9 ps, hold +7.3 ps; record r36-repair-layout.rst"
r37,544d16a,signoff --record (lre whole; lre_1200 stopped),4,40005,51533,54.7,81.4,,0.0,7.3,0,0,33078.375,9236.9,"make signoff THREADS=8 --record on r36's layout; 24 of 24 own steps; SIGNOFF PASS lre (29 passed), power 60.348 mW; coverage showed three unreachable packer branches, so stopped in lre_1200 and mended in 3e30d05; record r37-record-attempt.rst"
r38,9fab287,signoff --record (lre and lre_1200 whole),4,39866,51176,54.7,75.4,,0.0,3.1,0,0,33078.375,9210.3,"layout of 013fcdf (packer without unreachable branches, checked entry's aged flag registered), then make signoff THREADS=8 --record, 48.5 min; 24 of 24 own steps; SIGNOFF PASS lre and lre_1200 (29 passed each); power 60.06 and 62.22 mW, setup +75.4 and +19.8 ps, hold +3.1 ps; repair mutants 19 of 19; record r38-record-1.4.2.rst"
r39,e58eedb,signoff --release (lre and lre_1200 whole),4,39866,51176,54.7,75.4,,0.0,3.1,0,0,33078.375,9210.3,"make signoff THREADS=8 --release from a clean clone, 47.8 min; 24 of 24 own steps; netlists, DEF, GDS, LEF and SPEF equal r38's byte for byte, six Liberty models equal the committed ones; record 19/19 and 21/21; SIGNOFF PASS lre and lre_1200, 30 passed each; power 60.06 and 62.22 mW; release 1.4.2; record r39-release-1.4.2.rst"
r40,57048f5,signoff --record (lre and lre_1200 whole),4,39862,51674,54.8,74.3,,0.0,7.6,0,0,33078.375,9251.8,"layout of 89a802a (abort flag held until both output slots are empty), then make signoff THREADS=8 --record, 43 min; 24 of 24 own steps; SIGNOFF PASS lre and lre_1200 (29 passed each); power 60.37 and 62.54 mW, setup +74.3 and +18.8 ps, hold +7.6 ps; resets run 110 of 110 two-reset rounds inverted (103 fail on 1.4.2); repair mutants 22 of 22; record r40-record-1.4.3.rst"
r41,a66c9d5,signoff --release (lre and lre_1200 whole),4,39862,51674,54.8,74.3,,0.0,7.6,0,0,33078.375,9251.8,"make signoff THREADS=8 --release from a clean clone, 52 min; 24 of 24 own steps; netlists, DEF, GDS, LEF and SPEF equal r40's byte for byte, six Liberty models equal the committed ones; record 19/19 and 21/21; SIGNOFF PASS lre and lre_1200, 30 passed each; power 60.37 and 62.54 mW; release 1.4.3; record r41-release-1.4.3.rst"
