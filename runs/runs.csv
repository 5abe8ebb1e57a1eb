run,design,stage reached,ck_f setup WNS (ps),ck_f setup TNS (ps),hold WNS (ps),global route overflow,DRC count,cell and tap area (um2),utilization over the L (%),side (um),record
fp1,stand-in,global route (trial tree),not reached,not reached,not run,87,not run,4341,44.8,255.96,fp1_polygon_die.rst
fp1b,stand-in,global route (trial tree),not reached,not reached,not run,0,not run,4341,44.8,255.96,fp1_polygon_die.rst
place1,wte COMPARE_OFFSETS 32,global placement (stopped by hand: mux case analysis lost),not reached,not reached,not run,not run,not run,not reached,not reached,255.96,place1_flow_faults.rst
place2,stand-in and wte,global placement (RSZ-3006 on the stand-in; wte stopped by hand),not reached,not reached,not run,not run,not run,not reached,not reached,255.96,place1_flow_faults.rst
place3,wte COMPARE_OFFSETS 32,macro placement (STA-0562),not reached,not reached,not run,not run,not run,not reached,not reached,255.96,place1_flow_faults.rst
place4,wte COMPARE_OFFSETS 32,placement and setup repair,51.2,0.0,not run,not run,not run,8252,52.8,255.96,place4.rst
place5,wte COMPARE_OFFSETS 24,placement and setup repair,65.0,0.0,not run,not run,not run,7702,51.7,255.96,place5.rst
place6,wte COMPARE_OFFSETS 24,placement with chains stitched and setup repair,62.7,0.0,not run,not run,not run,7713,51.7,255.96,place7.rst
ci1,wte COMPARE_OFFSETS 24,global placement (CI check: supply pins open),not reached,not reached,not run,not run,not run,not reached,not reached,255.96,place7.rst
place8,wte COMPARE_OFFSETS 24,placement with chains stitched and setup repair,67.8,0.0,not run,not run,not run,7690,51.7,255.96,place7.rst
place9,wte COMPARE_OFFSETS 24,placement with chains stitched and setup repair,73.2,0.0,not run,not run,not run,7683,51.6,255.96,place7.rst
