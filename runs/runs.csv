run,commit,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells
scratch_bringup,61705d0,pdn,,,,,,2836,17285
synth_no_gates,working copy,synth,,,,,,11071,81206
synth_clock_gates,6f7830f,pdn,,,,,,9767,67221
place_first,6f7830f,place,-741.8,-954549,not run,not run,not run,12214,75378
place_clean,337776d,place,-613.4,-774580,not run,not run,not run,9617,59985
place_latest,0baca49,place,-215.0,-48884,not run,not run,not run,10235,64011
place_ports,b18b771,place,2.6,0,not run,not run,not run,10337,64663
ci_clean_clone,b4e4dac,place,2.6,0,not run,not run,not run,10337,64663
cts_first,0baca49,cts (tree before repair),-357.0,-118503,-109.1,not run,not run,,
groute_trial,0baca49,global route (tree before repair),-341.2,-183163,-250.2,0,not run,,
place_chains,deff5ea,place,2.3,0,not run,not run,not run,10922,64646
cts_stock_tree,df8d4f9,cts (tree before repair),-358.1,-12277,-106.1,not run,not run,,
cts_split_gates,working copy,cts (tree before repair),-641.6,-26958,-148.6,not run,not run,,
cts_balanced,46c5a22,cts,-115.9,-3320,-41.6,not run,not run,,82828
cts_delay_cells,c54e646,cts,-209.3,-7320,5.9,not run,not run,,77244
cts_macro_ff,6dcff0f,cts,-116.2,-2942,5.8,not run,not run,,75437
route_repair_groute,17c90b6,global route repair (stopped),-97.1,,-150.8,0,not run,,
route_ties,9080578,detailed route (stopped DRT-0255),-232.6,-25049,-47.9,0,not run,,75437
route_tie_split,2c85b4d,detailed route (stopped DRT-0255),-249.1,-25837,-87.4,0,not run,,76581
ci_clean_clone,8132409,place,2.3,0,not run,not run,not run,10922,64646
place_tracks,485b087,place,1.6,0,not run,not run,not run,10923,64687
cts_tracks,fe2232a,cts,-61.5,-6359,7.4,not run,not run,,76348
route_tracks,fe2232a,detailed route (stopped at the end of the session),-277.3,-54297,-30.3,0,not run,,77492
place_rtl_fixes,4fe3f5e,place,-5.5,-6.6,not run,not run,not run,10416,64846
cts_rtl_fixes,b723e90,cts,-1.9,-2,-11.8,not run,not run,,72419
groute_rtl_fixes,5af6dec,global route (detailed route not run),-73.8,-5448,-29.8,0,not run,,73563
route_first_pass,5af6dec,detailed route (capped at two passes) and finish,-331.7,-61080,-53.1,0,4845 router markers (deck not ended),,77492
dr_full_stopped,f7b804d,detailed route (stopped in pass 1 at 17880 markers),,,,0,31654 after pass 0,,77492
signoff_first_pass_whole,7e7c6db,whole sign-off run of route_first_pass to its end,-612.7,-751700,-53.1,0,148 deck markers and 3942 router markers,12267,77492
route_v3_killed,3684d36,global route; detailed route killed in pass 1 (out of memory),-67.9,-4040,-45.1,0,26714 after pass 0,,73803
place_v6,57801c4,place (RTL 1d8f9ff with the grid of fff8f32),1.0,0,,,,10496,66067
cts_v6,57801c4,cts (RTL 1d8f9ff with the grid of fff8f32),-18.4,-128,2.5,,,,73939
groute_v6,df4b2c8,global route (detailed route not run),-73.7,-6252,-59.6,0,not run,,75316
route_v6,dfc28cc,detailed route (passes 0 to 3) and finish without ECO; whole sign-off,-660 (shift; func -30.7),-1101 (func),-45.1,0,137 router markers and 20 deck markers,12176,75316
cts_v7,a01aefa,cts (RTL 1d8f9ff; port registers moved up the tree),-0.8,-1,1.9,,,,74171
groute_v7,44e92ea,global route with hold repair; detailed route cut off by a machine shutdown,-75.1,-6725,-5.3,0,not finished,,75556
cts_v8,7efc200,cts (RTL 1d8f9ff; no port-register move),-0.8,-1,1.9,,,,74165
groute_v8,5cce18f,global route with clock buffers moved before it and hold repair and slew upsizing on it,-61.8,-4262,3.3,0,,,
eco_v8_crashed,5cce18f,ECO on the routed layout: repair done (124 hold buffers; 353 resized) but its detailed route crashed (checkConnectivity; segfault),-52.4 (before),-2574 (before),-10.9 (before),0,crashed,,
route_v8,5cce18f,detailed route (six passes; 0 router markers) and finish without ECO; whole sign-off,-39.3 (func SS; outputs -33.6; shift met),-400 (func; outputs -792),-10.9,0,0 router markers; 1 in sign-off's check; 0 judged deck markers,12233,75720
eco_v8_incremental,working copy of 5cce18f (runs/eco_incremental_trial.diff),ECO with guides kept in an incremental global route: repair as eco_v8_crashed; detailed route pass 0 over the whole die (1224363 markers at 30%) stopped,,,,0,stopped,,
eco_v9_kept_guides,working copy of 9d86ae6,ECO with every wire taken out and the guides of an incremental global route kept: stopped after 30 min at 34 GB (log still in track assignment; progress not known),,,,0,stopped,,
eco_v9,842daa1 (runs/eco_v9.rst),ECO on sign-off's SPEF; every wire and guide taken out; global and detailed route again (six passes; 0 router markers); whole sign-off,-39.1 (func SS; outputs -44.9),-304 (func; outputs -1516),-13.2,0,0 router markers; 0 in sign-off's check; 0 judged deck markers,12271,76071
groute_v10,4d288e4 (runs/groute_v10.rst),RTL with twenty read pointer copies: place; tree; global route with hold repair and slew upsizing,-59.0,-4526,2.1,0,,,75464
route_v10,4d288e4 (runs/route_v10.rst),detailed route (seven passes; 0 router markers) and finish of groute_v10; sign-off's parasitics; slack and electrical only,-116.6 (func SS; outputs -22.4),-10360 (func; outputs -368),-16.7,0,0 router markers,,
groute_v11_margin15,ef5b893 (runs/groute_v11.rst),global route of the tree without buffer removal; one setup round; hold margin 15 ps; default legalization: stopped at DPL-0036 (22 hold buffers unplaced),-73.6 (before hold repair),,,0,,,
groute_v11_margin15_wide,ef5b893 (runs/groute_v11.rst),the same with legalization as at placement,-193.9,,10.8,0,,,76597
groute_v11,8903cdd (runs/groute_v11.rst),place without buffer removal; tree with macros 37 ps ahead; global route with three setup rounds; hold margin 10 ps; sizing round,-73.6,-2601,-7.1,0,,,75489
groute_v11_margin5,8903cdd (runs/groute_v11.rst),the same with ROUTE_HOLD_MARGIN=5 (trial),-73.6,-2605,-2.0 (FF); -20.9 (SS),0,,,75087
route_v11,8903cdd (runs/route_v11.rst),detailed route of groute_v11 (seven passes; 0 router markers); finish; whole sign-off (24 pass; open slack electrical clocks),-31.7 (func SS; outputs pass),-954 (func),-35.2 (FF); -17.2 (TT),0,0 router markers; 0 in sign-off's check; 0 judged deck markers,12227,75511
groute_v12_first,63d1a46 (runs/route_v12.rst),tree of 63d1a46 and global route with hold repair before the slew repair (stopped before detailed routing),-63.9,,-22.5,0,,,
route_v12,b48bdd7 (runs/route_v12.rst),tree with macro clock chains; global route with slew repair before and after hold repair; detailed route (eight passes; 0 router markers); finish; whole sign-off (25 pass; open slack electrical clocks),-45.7 (func SS; outputs pass),-761 (func),-7.0 (FF); TT and SS pass,0,0 router markers; 0 in sign-off's check; 0 judged deck markers,12267,75775
place_v13_base,055ec05 (runs/route_v13.rst),placement of RTL 4d288e4 without the wide-net trees (comparison),-1.5,-2,,,,10489,65956
route_v13_first,b3a9b81 (runs/route_v13.rst),place with wide-net trees; tree; route (eight passes; 0 router markers); threshold-swap ECO written from its extraction session; whole sign-off not recorded (lvs drc routing fail on dropped patches),-24.0 (func SS),-284 (func),-5.3 (FF),0,14 shapes missing from the GDS; 4705 corner-spacing markers on M3,12181,
route_v13,48887bc (runs/route_v13.rst),place with wide-net trees; tree; route (eight passes; 0 router markers); threshold-swap ECO applied to the routed database (119 cells); finish; whole sign-off (26 pass; open slack electrical),-24.0 (func SS; outputs pass),-284 (func),-5.3 (FF); TT and SS pass,0,0 router markers; 0 in sign-off's check; 0 judged deck markers,12181,75577
eco_wire_v13,b7d343b (runs/eco_wire_v13.rst),rewiring ECO on route_v13's threshold-swap layout (9 buffers out; 3 loads moved; 3 spares connected incl. a slew driver); incremental global and detailed route (passes 0 and 1; 1863 router markers); finish; whole sign-off not recorded (24 pass; routing drc electrical fail; slack open),-4.2 (func SS; 2 endpoints),-5 (func),+1.3 (FF); TT and SS pass,0,1863 router markers; 7 V6 cut spacing in sign-off's routing check; 4 V6.S.1-2-3 in drc,12180,75569
eco_wire_v13_noslew,b7d343b (runs/eco_wire_v13.rst),rewiring ECO without the slew edit; incremental route (passes 0 and 1; 1857 router markers incl. one M2 short); finish; sign-off of routing lvs slack electrical only,-4.3 (func SS; own extraction),-5 (own extraction),+1.3 (FF; own extraction),0,1857 router markers incl. 1 short,,
eco_wire_v13_run5,ff78e6f (runs/eco_wire_v13.rst),rewiring ECO with the clock rule lifted during detailed route and changed nets' guides below M6; slew driver as two spares; _81838_ moved; incremental route (passes 0 to 3; 0 router markers; 22.3 min),-4.7 (func SS; own extraction),-6 (own extraction),+1.3 (FF; own extraction),0,0 router markers,,
eco_wire_v13,ff78e6f (runs/eco_wire_v13.rst),sixth run: as the fifth with _81842_ moved too; incremental route (passes 0 to 3; 0 router markers; 20.0 min); finish; whole sign-off recorded (SIGNOFF PASS; 28 pass),+0.065 (func SS),0,+1.3 (FF); SS +1.4; TT +5.8,0,0 router markers; 0 in sign-off's routing check; 0 judged deck markers,12180,75569
cts_v14,80e5f4a (runs/route_v14.rst),clock tree with MACRO_HOLD_MARGIN=5 on route_v13's placement (0 macro inputs missing hold before repair; 72 macro clock repeaters; 4365 hold buffers),-39.8 (SS; placed estimates),-959,+6.8 (FF; placed estimates),,,,73830
route_v14,80e5f4a (runs/route_v14.rst),global and detailed route of the cts_v14 tree (0 router markers after pass 7; 112.8 min); threshold-swap ECO (147 swaps),-24.2 (func SS; own extraction after the threshold swaps),-305 (own extraction),-5.7 (FF; own extraction),0,0 router markers,,
eco_wire_v14_run1,43a662d (runs/route_v14.rst),rewiring ECO with flow/eco_wire_edits_v14.tcl (18 nets); 0 router markers; not finished,+1.5 (func SS; own extraction),0,-17.3 (FF; moved register's scan input; own extraction),,0 router markers,,
eco_wire_v14,b8547fc (runs/route_v14.rst),second run with cluster 91's spares in the moved register's scan wire (22 nets); finish; whole sign-off recorded (SIGNOFF PASS; 28 pass),+1.5 (func SS),0,+3.0 (FF); SS +3.6; TT +5.4,0,0 router markers; 0 in sign-off's routing check; 0 judged deck markers,12196,75691
place_v15,e8d41a8 (runs/route_v15.rst),synthesis to placement from an empty build folder on the fixed 342.90 x 304.56 um outline (RTL bb9b09a); the same from a second empty folder and in CI identical; 49.93% utilization at the start of placement,-3.2 (func SS; placed estimates),-3.2,,,,11219,68512
cts_v15,4df666c (runs/route_v15.rst),clock tree without optimize_mirroring (0 macro inputs missing hold before repair; 3717 hold buffers; skew 86.6 ps at SS),+0.5 (SS; placed estimates),0,+7.7 (FF; placed estimates),,,,75441
route_v15,4df666c (runs/route_v15.rst),global and detailed route (0 router markers after pass 6; 118.4 min); threshold-swap ECO (57 cells),+6.6 (func SS; own extraction after the threshold swaps),0,-3.2 (FF; own extraction),0,0 router markers,,77539
eco_v15,4df666c (runs/route_v15.rst),repair ECO: 14 delay cells in front of the endpoints under 5 ps of hold; 28 nets routed again with the clock rule kept (61 then 0 router markers; 52.0 min); finish,,,,0 (incremental),0 router markers,,77553
signoff_v18,4df666c (runs/route_v15.rst),"whole make signoff from an empty build folder; sign-off recorded (SIGNOFF FAIL: 24 pass; clocks 2 clock pins 60.2 ps at TT, electrical 1 pin 23.14 fF at FF, goals a pending row left after the die goal was met); final-checks pass",+6.6 (func SS; +98.6 TT; +141.0 FF),0,+5.2 (FF); SS +9.0; TT +10.1,0,0 router markers; 0 in sign-off's routing check; 0 judged deck markers,12294,77553
route_v16,1e7552e (runs/route_v16.rst),"global and detailed route from an empty build folder (1 router marker left after the last pass, an M2 line end at the notch; 111.0 min); threshold-swap ECO (113 cells)",+7.1 (func SS; own extraction after the threshold swaps),0,-14.8 (FF; own extraction; 1 endpoint),0,1 router marker,,77070
eco_v16,e7acce1 (runs/route_v16.rst),"make signoff from an empty build folder on a new machine: every stage through the threshold swaps with the same figures as route_v16's first run; repair ECO: 7 design rule cells, 9 delay cells, 29 nets changed, DRT-1231 retry, router passes 225/52/50/46 markers (73.7 min); finish",+7.1 (func SS; own extraction before the ECO),0,-14.8 (FF; own extraction before the ECO),0 (incremental),46 in the router's report,,77086
signoff_v19,e7acce1 (runs/route_v16.rst),"sign-off recorded (SIGNOFF FAIL: 23 pass; rtl 3 outputs and 1836 registers reported different, cause not found; routing 1 marker at the notch; electrical 2 delay-cell outputs over the slew limit at SS; clocks and electrical pending rows with nothing under them); final-checks stopped after the floorplan check",+7.1 (func SS; +91.9 TT; +130.7 FF),0,+4.5 (FF); SS +11.0; TT +8.5,0,1 in sign-off's routing check; 0 judged deck markers,12269,77086
eco_v16b,5434af5 (runs/route_v16.rst),"repair ECO run again in the same build folder with delay cells at their pins and a 0.1 um guard at the notch marker: same edits, DRT-1231 retry, router passes 188/33/31 markers (61.1 min); finish",+7.1 (func SS; own extraction before the ECO),0,-14.8 (FF; own extraction before the ECO),0 (incremental),31 in the router's report,,77086
signoff_v20,5434af5 (runs/route_v16.rst),"sign-off recorded (SIGNOFF FAIL: 23 pass; rtl as signoff_v19; routing 1 marker, the notch line end one track lower; no slew or capacitance pin over any limit; clocks and electrical fail only on the two pending rows still in that worktree)",+7.1 (func SS; +91.9 TT; +130.7 FF),0,+4.5 (FF); SS +11.0; TT +8.5,0,1 in sign-off's routing check; 0 judged deck markers,12269,77086
route_v17,5113bb1 (runs/route_v17.rst),"make signoff in a worktree of 5113bb1 from an empty build folder: synthesis to global and detailed route (1 router marker left after the last pass, an M4 line end at the notch; 103.6 min, 39.9 GB); threshold-swap ECO (42 cells)",+3.5 (func SS; own extraction after the threshold swaps),0,-7.8 (FF; own extraction; 2 endpoints),0,1 router marker,,77419
eco_v17,5113bb1 (runs/route_v17.rst),"repair ECO: 8 design rule cells, 9 delay cells, 34 nets changed, a guard at the notch marker, DRT-1231 retries at two pins, router passes 118 then 104 markers (92.7 min); finish",+3.5 (func SS; own extraction before the ECO),0,-7.8 (FF; own extraction before the ECO),0 (incremental),104 in the router's report,,77436
signoff_v21,5113bb1 (runs/route_v17.rst),"sign-off recorded (SIGNOFF FAIL: 25 pass; slack -0.2 ps at SS on one port path through two hold cells; electrical 1 pin 322.5 ps at SS against 320; routing 1 marker at the notch on M4; rtl passes); final-checks pass",-0.2 (func SS; +92.9 TT; +130.9 FF),-0.2,+5.0 (FF); SS +10.5; TT +8.6,0,1 in sign-off's routing check; 0 judged deck markers,12251,77436
route_v18,83275ed (runs/route_v18.rst),"make signoff in a worktree of 83275ed from the power grid stage on (synthesis, scan and floorplan of the same inputs kept): placement, tree, global and detailed route (0 router markers after pass 6; 83.3 min, 40.6 GB); threshold-swap ECO (73 cells)",+5.3 (func SS; own extraction after the threshold swaps),0,-5.6 (FF; own extraction; 4 endpoints),0,0 router markers,,77151
eco_v18,83275ed (runs/route_v18.rst),"repair ECO: 12 design rule cells, 23 delay cells, 66 nets changed, one DRT-1231 retry, router passes 556 then 216 markers (69.0 min); finish",+5.2 (func SS; own extraction before the ECO),0,+4.9 (FF; own extraction before the ECO),0 (incremental),216 in the router's report,,77186
signoff_v22,83275ed (runs/route_v18.rst),"sign-off recorded (SIGNOFF FAIL: 26 pass; ir 2.0186% at clkdelay_717 on a rail fed from one end; clocks 10 register clock pins over 60 ps at TT, worst 83.4 ps, on one leaf net); final-checks pass",+5.2 (func SS),0,+2.2 (worst of the three corners),0,0 in sign-off's routing check,12250,77186
eco_fix_v18,b01b34e (runs/route_v18.rst),"fix ECO: one clock leaf net split with a copy of its driver (10 register clock pins at 83.4 ps at TT), 21 switching cells moved off rails without a near via, 47 nets routed again, 0 router markers (52.9 min); finish",+5.2 (func SS; own extraction before the ECO),0,+4.9 (FF; own extraction before the ECO),0 (incremental),0,,77187
signoff_v23,b01b34e (runs/route_v18.rst),"sign-off recorded (SIGNOFF PASS: 28 pass; IR VDD 1.342%; register clock slew 41.0 ps at TT; rtl passes); final-checks pass",+5.2 (func SS; +145.7 TT; +203.2 FF),0,+2.7 (FF); SS +5.6; TT +8.2,0,0 in sign-off's routing check; 0 judged deck markers,12250,77187
b1_eco_v18,b01b34e (runs/b1_route_v18.rst),"B1 metal-only ECO on route_v18: 22 and 11 spare cells connected, 14 pins rewired, 88 nets changed, router passes 226/10/6/0 markers (59.0 min, 38.8 GB); GDS XOR through V0 identical",,,,0 (incremental),0,,77187
signoff_b1_v1,b01b34e (runs/b1_route_v18.rst),"B1 sign-off (SIGNOFF FAIL: 28 pass; slack -332.9 ps at SS on the commit path through the admission spares; record: run without --record); b1-spares fails on one rerouted untouched net",-332.9 (func SS; +66.9 TT; +203.0 FF),-33390,+2.3 (FF); SS +5.6; TT +8.2,0,0 in sign-off's routing check,,77187
