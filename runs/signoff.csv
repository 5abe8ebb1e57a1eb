name,figure,value
wte,bench_cycles,5079
wte,bench_sweep_bursts_per_cycle,8
wte,cell_area_um2,8486.6
wte,core_area_um2,64414.4
wte,die_area_um2,65515.5
wte,excepted_endpoints,4300
wte,exceptions,13
wte,hold_slack_ns,-0.58012
wte,max_delays_ns,0.941
wte,period_ns,0.941
wte,power_mw,74.9683
wte,setup_slack_ns,-0.043554
wte,synth_cells,49963
wte,timed_endpoints,43932
wte,wire_length_um,613486
