run,design,stage reached,ck_f setup WNS (ps),ck_f setup TNS (ps),hold WNS (ps),global route overflow,DRC count,cell and tap area (um2),utilization over the L (%),side (um),record
fp1,stand-in,global route (trial tree),not reached,not reached,not run,87,not run,4341,44.8,255.96,Floorplan 1: the L as a polygon die
fp1b,stand-in,global route (trial tree),not reached,not reached,not run,0,not run,4341,44.8,255.96,Floorplan 1: the L as a polygon die
place1,wte COMPARE_OFFSETS 32,global placement (stopped by hand: mux case analysis lost),not reached,not reached,not run,not run,not run,not reached,not reached,255.96,Placement 1: three flow faults on the first real netlist
place2,stand-in and wte,global placement (RSZ-3006 on the stand-in; wte stopped by hand),not reached,not reached,not run,not run,not run,not reached,not reached,255.96,Placement 1: three flow faults on the first real netlist
place3,wte COMPARE_OFFSETS 32,macro placement (STA-0562),not reached,not reached,not run,not run,not run,not reached,not reached,255.96,Placement 1: three flow faults on the first real netlist
place4,wte COMPARE_OFFSETS 32,placement and setup repair,51.2,0.0,not run,not run,not run,8252,52.8,255.96,Placement 4: first complete placement of wte
place5,wte COMPARE_OFFSETS 24,placement and setup repair,65.0,0.0,not run,not run,not run,7702,51.7,255.96,"Placement 5: 24 compare offsets, the reference placement"
place6,wte COMPARE_OFFSETS 24,placement with chains stitched and setup repair,62.7,0.0,not run,not run,not run,7713,51.7,255.96,"Placements 6 to 8: chains stitched, supplies connected"
ci1,wte COMPARE_OFFSETS 24,global placement (CI check: supply pins open),not reached,not reached,not run,not run,not run,not reached,not reached,255.96,"Placements 6 to 8: chains stitched, supplies connected"
place8,wte COMPARE_OFFSETS 24,placement with chains stitched and setup repair,67.8,0.0,not run,not run,not run,7690,51.7,255.96,"Placements 6 to 8: chains stitched, supplies connected"
place9,wte COMPARE_OFFSETS 24,placement with chains stitched and setup repair,73.2,0.0,not run,not run,not run,7683,51.6,255.96,"Placements 6 to 8: chains stitched, supplies connected"
place10,wte COMPARE_OFFSETS 24,placement and setup repair (rebuilt for rtl/wte_pattern_buffer.v),not measured (flow SDC both corners 50.3),0.0,not run,not run,not run,not measured,not measured,255.96,Clock tree: runs cts1 to cts5
place11,wte COMPARE_OFFSETS 24,placement and setup repair (rebuilt for the flow SDC),not measured (flow SDC both corners 4.8),0.0,not run,not run,not run,not measured,not measured,255.96,Clock tree: runs cts1 to cts5
cts1,wte COMPARE_OFFSETS 24,clock tree (stopped by hand: scan_en setup into pclk),-344.3 (flow SDC),-12560 (start points),not reached,not run,not run,not measured,not measured,255.96,Clock tree: runs cts1 to cts5
cts2,wte COMPARE_OFFSETS 24,clock tree (stopped by hand: second pass of late arms added),not reached,not reached,not reached,not run,not run,not measured,not measured,255.96,Clock tree: runs cts1 to cts5
cts3,wte COMPARE_OFFSETS 24,clock tree and repair (SRAM clock slew 550 ps),-13.3 (flow SDC both corners),-172.5,-78.8 (flow SDC both corners),not run,not run,not measured,not measured,255.96,Clock tree: runs cts1 to cts5
cts4,wte COMPARE_OFFSETS 24,clock tree (stopped by hand: scan enable setup in repair),not reached,not reached,not reached,not run,not run,not measured,not measured,255.96,Clock tree: runs cts1 to cts5
cts5,wte COMPARE_OFFSETS 24,clock tree and repair,-4.9 (flow SDC both corners),-12.4,-95.1 (flow SDC both corners),not run,not run,8658,53.6,255.96,Clock tree: runs cts1 to cts5
route1,wte COMPARE_OFFSETS 24,GDS (detailed route clean after 5 iterations),-43.6 (signoff func SS),-1181 (signoff func SS),-1.0 func SS; -580 shift SS (signoff),0,0 (router and signoff drc),8723,53.8,255.96,Route 1: global and detailed routing of run cts5
signoff1,wte COMPARE_OFFSETS 24,whole sign-off of route1: SIGNOFF OPEN (25 passed; slack clocks and electrical open),-43.6 (func SS),-1181 (func SS),-1.0 func SS; -580 shift SS,0,0,8723,53.8,255.96,Sign-off 1: the routed database of run route1
place12,wte COMPARE_OFFSETS 24 (bank-local eye-map selects),placement and setup repair (ideal clocks),+3.7,0.0,not run,not run,not run,7763,51.8,255.96,Clock tree and repair by corner: runs cts6 to cts11
cts6,wte COMPARE_OFFSETS 24,clock tree and two-corner repair (hold padding on eye-map write data),-148.8 (func SS alone after repair),-33610 (func SS alone),-106.1 (flow SDC both corners),not run,not run,not measured,not measured,255.96,Clock tree and repair by corner: runs cts6 to cts11
cts7,wte COMPARE_OFFSETS 24,clock tree (stopped by hand: SRAM buffers on trunk nets took ck_f mean to 534 ps),not reached,not reached,not reached,not run,not run,not measured,not measured,255.96,Clock tree and repair by corner: runs cts6 to cts11
cts8,wte COMPARE_OFFSETS 24,clock tree and repair by corner (stopped by hand for the root buffer),+1.9 (flow SDC SS),0.0,+7.0 (flow SDC FF),not run,not run,not measured,not measured,255.96,Clock tree and repair by corner: runs cts6 to cts11
cts9,wte COMPARE_OFFSETS 24,clock tree (stopped by hand: divider beside the pin took ck_h to 1063 ps),not reached,not reached,not reached,not run,not run,not measured,not measured,255.96,Clock tree and repair by corner: runs cts6 to cts11
cts10,wte COMPARE_OFFSETS 24,clock tree and repair by corner (SRAM clocks 190 ps late),+0.7 (flow SDC SS),0.0,+10.9 SS (flow SDC),not run,not run,not measured,not measured,255.96,Clock tree and repair by corner: runs cts6 to cts11
cts11,wte COMPARE_OFFSETS 24,clock tree and repair by corner,+0.3 (flow SDC SS),0.0,+10.7 SS (flow SDC),0 (global route),not run,not measured,not measured,255.96,Clock tree and repair by corner: runs cts6 to cts11
route2,wte COMPARE_OFFSETS 24,GDS (detailed route clean after 6 iterations; ECO stopped in its route),-106.1 (signoff func SS),-1384 (signoff func SS),-35.1 func SS; -45.4 func FF; -107.7 shift FF (signoff),0,0 (router),8386,53.1,255.96,Route and ECO: run route2
signoff2,wte COMPARE_OFFSETS 24,whole sign-off of route2: SIGNOFF OPEN (25 passed; slack clocks and electrical open),-106.1 (func SS),-1384 (func SS),-35.1 func SS; -45.4 func FF; -107.7 shift FF,0,0 (signoff drc on 136 of 676 windows),8386,53.1,255.96,Whole sign-off of route2: run signoff2
ctsx,wte COMPARE_OFFSETS 24 (place12 placement),clock tree trial (LVT; divider buffers),not run,not run,not run,not run,not run,not measured,not measured,255.96,"Clock tree trials on place12: ctsx, ctsy, ctsz"
ctsy,wte COMPARE_OFFSETS 24 (place12 placement),clock tree trial (SLVT tree buffers),not run,not run,not run,not run,not run,not measured,not measured,255.96,"Clock tree trials on place12: ctsx, ctsy, ctsz"
ctsz,wte COMPARE_OFFSETS 24 (place12 placement),clock tree trial (SLVT; review fixes) and repair sessions,-25.7 (flow SDC SS after the first session; the trial had no second func session),not measured,+11.9 SS; +1.4 FF (flow SDC),not run,not run,not measured,not measured,255.96,"Clock tree trials on place12: ctsx, ctsy, ctsz"
eco2,wte (route2 database),ECO on the routed database (stopped at 80% of the first detailed-route pass: 1.88 million violations),+1.0 (ECO's own SS extraction before reroute),0.0,+10.4 SS; +10.0 FF (ECO's own timing before reroute),0 (global route of 2307 nets),not reached,not measured,not measured,255.96,ECO on the routed database: run eco2
place13,wte COMPARE_OFFSETS 24 (pair word registers),placement and setup repair (ideal clocks),+2.4,0.0,not run,not run,not run,7957,52.2,255.96,"Third layout: place13, cts12, grt3, route3"
cts12,wte COMPARE_OFFSETS 24 (pair word registers),clock tree and two-corner repair,+0.0 (flow SDC SS),0.0,+11.4 SS; +10.0 FF (flow SDC),not run,not run,not measured,not measured,255.96,"Third layout: place13, cts12, grt3, route3"
grt3,wte COMPARE_OFFSETS 24 (pair word registers),global route and its repair sessions,+21.1 (flow SDC SS on route guides),0.0,+34.4 SS; +20.0 FF (flow SDC on route guides),0,not run,9157,54.6,255.96,"Third layout: place13, cts12, grt3, route3"
route3,wte COMPARE_OFFSETS 24 (pair word registers),GDS (detailed route clean after 7 passes; no ECO),+8.0 (signoff func SS),0.0 (signoff func SS),+21.2 func SS; +0.1 func FF; -127.8 shift SS (signoff),0,0 (router and signoff drc),9157,54.6,255.96,"Third layout: place13, cts12, grt3, route3"
signoff3,wte COMPARE_OFFSETS 24 (pair word registers),whole sign-off of route3: SIGNOFF OPEN (25 passed; slack clocks and electrical open),+8.0 (func SS),0.0 (func SS),+21.2 func SS; +0.1 func FF; -127.8 shift SS,0,0,9157,54.6,255.96,Whole sign-off of route3: run signoff3
place14,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),placement and setup repair (ideal clocks),+1.2,0.0,not run,not run,not run,7957,52.2,255.96,"Fourth layout: place14, cts13, grt4, route4"
cts13,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),clock tree and two-corner repair,+3.9 (flow SDC SS),0.0,+15.3 SS; +10.0 FF (flow SDC),not run,not run,not measured,not measured,255.96,"Fourth layout: place14, cts13, grt4, route4"
grt4,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),global route (clocks on M4 to M7) and its repair sessions,+20.7 (flow SDC SS on route guides),0.0,+30.2 SS; +20.0 FF (flow SDC on route guides),0,not run,9372,55.1,255.96,"Fourth layout: place14, cts13, grt4, route4"
route4,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),GDS (detailed route clean after 7 passes; no ECO),-4.3 (signoff func SS),-4.3 (signoff func SS),+20.0 func SS; +6.6 func FF; -68.3 shift SS (signoff),0,0 (router and signoff drc),9372,55.1,255.96,"Fourth layout: place14, cts13, grt4, route4"
signoff4,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),whole sign-off of route4: SIGNOFF FAIL (25 passed; slack clocks and electrical failed on the pending list),-4.3 (func SS),-4.3 (func SS),+20.0 func SS; +6.6 func FF; -68.3 shift SS,0,0,9372,55.1,255.96,Whole sign-off of route4: run signoff4
cts14,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),clock tree and two-corner repair with the shift session timing ck_f D pins (b589b69),+3.9 (flow SDC SS),0.0,+15.3 SS; +10.0 FF (flow SDC),not run,not run,not measured,not measured,255.96,"Fourth layout: place14, cts13, grt4, route4"
grt5,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),global route and four repair sessions with the shift D pins timed (b589b69),+21.2 (flow SDC SS),0.0,+31.6 SS; +20.0 FF (flow SDC),0,not run,not measured,not measured,255.96,"Fifth layout: place14, cts14, grt5, route5"
vt4,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),threshold-swap ECO trial on route4 with signoff4's SS parasitics (e36cb2e),+8.6 (func SS after 2 swaps),0.0,-47.5 shift SS after 423 swaps,0,not run,not measured,not measured,255.96,ECO on the routed database: run eco2
route5,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),GDS (detailed route clean after 7 passes; threshold-swap ECO of 1 cell),+9.2 (signoff func SS),0.0,+18.8 func SS; +6.3 func FF; +25.3 shift SS (signoff),0,0 (router and signoff drc),9425,55.2,255.96,"Fifth layout: place14, cts14, grt5, route5"
signoff5a,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),whole sign-off of route5 with the ECO of e36cb2e: SIGNOFF FAIL (routing drc and lvs on patches the ECO dropped; slack on two stale pending rows),+9.2 (func SS),0.0,+18.8 func SS; +6.3 func FF,0,failed (patches lost),9425,55.2,255.96,Whole sign-off of route5: run signoff5
signoff5,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),whole sign-off of route5 with the ECO of 08cd59d: SIGNOFF OPEN (27 passed; open: clocks),+9.2 (func SS),0.0,+18.8 func SS; +6.3 func FF; +25.3 shift SS,0,0,9425,55.2,255.96,Whole sign-off of route5: run signoff5
vt6,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),threshold-swap ECO trial on route5 with clock-cell swaps (8b7fbae); signoff clocks and timing only,+9.2 (signoff func SS),0.0,+16.4 func SS; +10.9 func FF; +11.3 shift FF (signoff),0,not run,not measured,not measured,255.96,ECO on the routed database: run eco2
leaf1,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),routed trial with wide clock leaves copied at the global route (a03afb8) on the release run's tree; threshold swaps; signoff clocks and timing only: clock slew 60.5 ps and port window 47.8 ps fail,+5.6 (signoff func SS),0.0,+9.6 func FF (signoff),0,0 (router),not measured,not measured,255.96,ECO on the routed database: run eco2
release1,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),GDS and whole sign-off from a clean clone of 7100e72 (release 1.0): SIGNOFF OPEN (26 passed; open: clocks on clock pin slew); own clock report fails,+9.2 (signoff func SS),0.0,+16.4 func SS; +10.9 func FF; +11.3 shift FF (signoff),0,0 (router and signoff drc),9425,55.2,255.96,Release run: release1
t26,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),tree stage only on release1's placement (ea1c86f: gate clones and branch moves); our clock report on placement estimates: ck_f skew 99 ps and pclk 82 ps at SS; pairs inside 80 ps,not run,not run,not run,not run,not run,not measured,not measured,255.96,Clock gate clones and the divided front end: tree trials t1 to t31
grt1,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),global route with repair of ea1c86f (gate clones) on release1's placement; clock report on estimates: ck_f skew 96/89 ps and pclk 80/58 ps at SS/FF; pairs inside 80 ps,+20.4 (flow func SS at global route),not measured,+33.0 func SS; +20.0 func FF; +19.8 shift FF (flow),0,not run,not measured,not measured,255.96,Clock gate clones and the divided front end: tree trials t1 to t31
rel11,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),GDS and whole sign-off from a clean clone of ec91d84 (candidate 1.1): SIGNOFF FAIL on a stale pending row alone (SIGNOFF PASS on the same database without it); own clock report fails (ck_f 370 ps and skew 116/106 ps; pclk 84 ps at SS),+5.3 (signoff func SS),0.0,+23.1 func SS; +10.8 func FF; +10.8 shift FF (signoff),0,0 (router and signoff drc),9431,55.2,255.96,Release run: rel11 (candidate for 1.1)
t43,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),tree stage only on rel11 placement with WTE_CK_F_TRUNK=1 (ck_f trunk); clock report on placement estimates: ck_f 268-352 ps skew 84/75 ps and pclk 46/37 ps at SS/FF; pairs inside 80 ps,not run,not run,not run,not run,not run,not measured,not measured,255.96,A ck_f trunk along the L: tree trials t32 to t43
eco1,wte COMPARE_OFFSETS 24 with the functional ECO of 1.2 (snapshot_request_f without rst_f),functional ECO on the rebuilt rel11 database and whole sign-off of signoff/wte_eco.toml: SIGNOFF OPEN (28 passed; open: goals on nets_rerouted 129 against 10); frozen check passes; own clock report fails as the frozen one,+4.7 (signoff func SS),0.0,+23.4 func SS; +10.8 func FF; +10.8 shift FF (signoff),0,0 (router and signoff drc),9430,55.2,255.96,Functional ECO: eco1 (STATUS at an rst_n assertion)
rel12,wte COMPARE_OFFSETS 24 with the functional ECO of 1.2,GDS and whole sign-off of both levels from a clean clone of be059be (candidate 1.2): frozen SIGNOFF PASS; ECO SIGNOFF OPEN on nets_rerouted 129 against 10; own clock report fails for both,+4.7 (signoff func SS; ECO),0.0,+23.4 func SS; +10.8 func FF; +10.8 shift FF (signoff; ECO),0,0 (router and signoff drc),9430,55.2,255.96,Release run: rel12 (candidate for 1.2)
rw1,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),clock tree and repair sessions (make cts) with the tree stage rewritten as one file per step; 4_1_cts.odb byte for byte that of 0b2e609's scripts; clock report on placement estimates unchanged: ck_f 262-361 ps skew 99/92 ps and pclk 82/62 ps at SS/FF,+2.4 (flow SDC SS),0.0,+13.5 SS; +10.0 FF (flow SDC),not run,not run,not measured,not measured,255.96,Tree stage in one file per step
rw1t,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),tree stage only with WTE_CK_F_TRUNK=1 (ck_f trunk) and the stage rewritten as one file per step; 4_1_cts.odb byte for byte that of 0b2e609's scripts; clock report on placement estimates unchanged: ck_f 268-352 ps skew 84/75 ps and pclk 46/37 ps at SS/FF,not run,not run,not run,not run,not run,not measured,not measured,255.96,Tree stage in one file per step
rw2,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),tree stage only (do-cts) with the ck_f trunk as the only tree (WTE_CK_F_TRUNK and the default tree removed); 4_1_cts.odb byte for byte that of rw1t; clock report on placement estimates unchanged: ck_f 268-352 ps skew 84/75 ps and pclk 46/37 ps at SS/FF,not run,not run,not run,not run,not run,not measured,not measured,255.96,Tree stage in one file per step
drtprobe2,wte COMPARE_OFFSETS 24 (frozen rel11 database rebuilt; base/6_final.odb with no edit),first detailed-route pass alone (droute_end_iter 0) with its DRC report: 173 Metal Spacing markers (M1 45; M2 127; M3 1) all at clock nets with a non-default rule (171 at pin vias) and 18 to 36 nm apart; pin vias are read back without their taper,not run,not run,not run,not run,173 (router first pass; NDR spacing only),not measured,not measured,255.96,"Functional ECO: held route (runs drtprobe2, eco2a and eco2b)"
eco2a,wte COMPARE_OFFSETS 24 with the functional ECO of 1.2 (snapshot_request_f without rst_f),held route of the 2 changed nets (85 s session) spliced into the patched DEF; sign-off of signoff/wte_eco.toml failed routing on 2 corner-spacing violations against held wires (net10271 with _20391_ and _27691_) and was stopped after gatesim,not recorded,not recorded,not recorded,0 (global route of the ECO),2 (signoff routing; drc not reached),9430,55.2,255.96,"Functional ECO: held route (runs drtprobe2, eco2a and eco2b)"
eco2b,wte COMPARE_OFFSETS 24 with the functional ECO of 1.2 (snapshot_request_f without rst_f),held route in two rounds (2 held nets released by the load check) and whole sign-off of signoff/wte_eco.toml: SIGNOFF PASS (30 passed; nets_rerouted 3 against 10); frozen check passes; own checks not run,+5.3 (signoff func SS),0.0,+23.1 func SS; +10.8 func FF; +10.8 shift FF (signoff),0 (global route of the ECO),0 (router; load check and signoff drc),9430,55.2,255.96,"Functional ECO: held route (runs drtprobe2, eco2a and eco2b)"
tA,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),global route and its repair sessions (default tree with a double-width leaf rule on M2 and M3); SS ck_f skew 103 ps and FF 83 ps on the global route,+21.1 (flow SDC SS; global route),not measured,+20.0 FF (flow SDC; global route),0,not run,not measured,not measured,255.96,"The ck_f trunk judged on the global route: trials tA and tB, run r13b"
tB,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),global route and its repair sessions (ck_f trunk with a double-width leaf rule on M2 and M3); SS ck_f skew 96 ps and FF 78 ps on the global route; 73 and 63 ps with early leaves delayed,+20.2 (flow SDC SS; global route),not measured,+20.0 FF (flow SDC; global route),0,not run,not measured,not measured,255.96,"The ck_f trunk judged on the global route: trials tA and tB, run r13b"
r13b,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),GDS and sign-off in the checkout (ck_f trunk; early leaves delayed on the global route; no leaf rule): SIGNOFF FAIL on clock pin slew 73.8 ps at TT and 4 signal slews at SS; own clock report fails at SS (ck_f skew 86 ps; latest just over 350 ps),+6.1 (signoff func SS),0.0,+40.3 func SS; +11.3 func FF; +13.2 shift FF (signoff),0,0 (router and signoff drc),9228,54.8,255.96,"The ck_f trunk judged on the global route: trials tA and tB, run r13b"
r13b-eco,wte COMPARE_OFFSETS 24 with the functional ECO of 1.2,held-route ECO on r13b's database and sign-off of signoff/wte_eco.toml: SIGNOFF FAIL on the frozen database's clock pin and signal slews and on gate-level runs of test=reset_both_apb_first; goals pass (0 added; 0 moved; 3 nets rerouted); frozen check passes,+6.1 (signoff func SS),0.0,+11.3 func FF (signoff),0,0 (router and signoff drc),9228,54.8,255.96,"The ck_f trunk judged on the global route: trials tA and tB, run r13b"
t1,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),global route and its repair sessions on r13b's tree (leaf moves however far within a 40 um span; wide leaves copied; slew repair after the hold buffers); 0 register clock pins over 60 ps at TT (worst 41.6 ps); clock report unchanged (SS ck_f skew 77 ps),+20.0 (flow SDC SS; global route),not measured,+20.0 FF (flow SDC; global route),0,not run,not measured,not measured,255.96,"Release runs rel13 and rel13b (candidates for 1.3), with trials t1 and p2"
rel13,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),release run of 183ccb0 in a fresh clone: GDS; make signoff stopped in the functional ECO's held route; frozen sign-off and own checks run after it in the clone: SIGNOFF PASS (27 passed with --record); own clock report fails at SS (ck_f latest 351 ps; skew 86 ps),+7.4 (signoff func SS),0.0,+27.1 func SS; +12.9 func FF; +12.9 shift FF (signoff),0,0 (router and signoff drc),9251,54.8,255.96,"Release runs rel13 and rel13b (candidates for 1.3), with trials t1 and p2"
p2,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),rel13's routed database with the skew repair of 2ed1100 in the threshold-swap ECO (12 swaps): SIGNOFF PASS (27 passed with --record); own clock report fails at SS on ck_f's latest register alone (351 ps; skew 76 ps); functional ECO's held route not converged,+7.4 (signoff func SS),0.0,+27.1 func SS; +12.9 func FF; +12.9 shift FF (signoff),0,0 (router and signoff drc),9251,54.8,255.96,"Release runs rel13 and rel13b (candidates for 1.3), with trials t1 and p2"
rel13b,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),release run of e660ad7 in a fresh clone: GDS and frozen sign-off SIGNOFF PASS (27 passed with --record); own clock report fails at SS on ck_f's latest register alone (351 ps; skew 76 ps); functional ECO's held route not converged in five rounds,+7.4 (signoff func SS),0.0,+27.1 func SS; +12.9 func FF; +12.9 shift FF (signoff),0,0 (router and signoff drc),9251,54.8,255.96,"Release runs rel13 and rel13b (candidates for 1.3), with trials t1 and p2"
trim1,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),trial: tree stage with the first tap trim and the global route with its repair sessions on rel13b's placement; invalid: 408 g_channel[1] window compare registers lost their clock (7742 of 8150 ck_f registers in the clock report); led to 6a5e32e and FLW-905,not measured,not measured,not measured,0,not run,not measured,not measured,255.96,"Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut"
e1,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),trial: functional ECO with the ECO trim on a copy of rel13b's build: one round; net10271 keeps its wires (5 pieces cut); _11042_ routed in 44 s; SIGNOFF PASS wte-eco (28 passed); nets_rerouted 3,+7.4 (signoff func SS; rel13b's database),0.0,+12.9 func FF (rel13b's database),0,0 (signoff drc),not measured,54.8,255.96,"Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut"
e2,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),trial: functional ECO after FLW-1048 and FLW-1049 on a copy of rel13b's build at THREADS=3: one round; 63 baseline markers; tests/cases/eco_trim_fault.sh 3 of 3; 7 min 23 s,not measured,not measured,not measured,0,not run,not measured,54.8,255.96,"Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut"
rel14,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),release run of 6a5e32e in a fresh clone: GDS; SIGNOFF FAIL wte (26 passed; drc: V1.S.2 at 2 ICGx8DC clone CLK pins; 18.4 nm against 23); own checks pass (ck_f latest 337 ps at SS); functional ECO built in one round; SIGNOFF FAIL wte-eco on the same 2 markers,+9.7 (signoff func SS),0.0,+24.8 func SS; +12.4 func FF; +14.2 shift FF (signoff),0,2 (signoff drc; 0 router),9034,54.9,255.96,"Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut"
cut,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),trial: cut spacing stage on rel14's 6_1_fill.odb: 7 nets rerouted with every other wire held in 405 s (117 to 0 violations); the load check's single die-wide box took 33 GB and was killed for want of memory; led to one box a net (bf91bfc),not measured,not measured,not measured,0,0 (router),not measured,54.9,255.96,"Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut"
rel14d,wte COMPARE_OFFSETS 24 (pair word registers; chains start and end on ck_f),release run of bf91bfc in a fresh clone: GDS; SIGNOFF PASS wte (27 passed with --record) and SIGNOFF PASS wte-eco (28 passed; 0 cells added; 0 moved; 3 nets rerouted); every own check passes at both levels (ck_f 263 to 337 ps at SS; skew 74 ps),+9.7 (signoff func SS),0.0,+24.8 func SS; +11.8 func FF; +14.2 shift FF (signoff),0,0 (router and signoff drc),9034,54.9,255.96,"Release runs rel14 and rel14d (release 1.4), with trials trim1, e1 and cut"
r15a,wte COMPARE_OFFSETS 24 (RTL of 3e1fbec: reset flops; read tag; stopped search; interrupt from a done toggle),trial: make finish of 8c11d2a in a fresh clone; stopped in the first detailed route pass when a review of the interrupt mend called for b1bd707,+21.0 (global route; 20 ps margin),0.0,+20.0 func FF (global route; 20 ps margin),0,not reached,not measured,not measured,255.96,"Release 1.5: runs rel15 and rel15c, with trial r15a and rerun rel15b"
rel15,wte COMPARE_OFFSETS 24 (RTL of b1bd707: interrupt from an end flag; cmd_valid masked by rst_f),release run of b1bd707 in a fresh clone: GDS (cut spacing stopped on FLW-1037 in its one round; resumed by hand from the stage with 765c2d8); SIGNOFF PASS wte (27 passed with --record); own checks pass but the clock report at SS (crossings ck_f to ck_h 80 ps and ck_h to ck_f 83 ps against 80),+7.1 (signoff func SS),0.0,+20.7 func SS; +7.3 func FF; +7.3 shift FF (signoff),0,0 (router and signoff drc),9028,54.9,255.96,"Release 1.5: runs rel15 and rel15c, with trial r15a and rerun rel15b"
rel15b,wte COMPARE_OFFSETS 24 (RTL of b1bd707),rerun of the eco stage in rel15's clone and build after a checkout of 40abcf5 (threshold swaps with the crossing session): GDS; SIGNOFF PASS wte (27 passed with --record); every own check passes (crossings at SS 59/62/49/25 ps),+7.1 (signoff func SS),0.0,+29.7 func SS; +7.3 func FF; +7.3 shift FF (signoff),0,0 (router and signoff drc),9028,54.9,255.96,"Release 1.5: runs rel15 and rel15c, with trial r15a and rerun rel15b"
rel15c,wte COMPARE_OFFSETS 24 (RTL of b1bd707),release run of 40abcf5 in a fresh clone (make signoff THREADS=8; 2 h 48 min): GDS; SIGNOFF PASS wte (27 passed with --record); every own check passes (crossings at SS 59/62/49/25 ps; ck_h 336 ps),+7.1 (signoff func SS),0.0,+29.7 func SS; +7.3 func FF; +7.3 shift FF (signoff),0,0 (router and signoff drc),9028,54.9,255.96,"Release 1.5: runs rel15 and rel15c, with trial r15a and rerun rel15b"
