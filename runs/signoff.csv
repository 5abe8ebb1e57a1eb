name,figure,value
wte,bench_cycles,5079
wte,bench_sweep_bursts_per_cycle,8
wte,cell_area_um2,8150.29
wte,core_area_um2,64414.4
wte,die_area_um2,65515.5
wte,excepted_endpoints,5691
wte,exceptions,14
wte,hold_slack_ns,-0.107703
wte,max_delays_ns,0.941
wte,period_ns,0.941
wte,power_mw,74.8609
wte,setup_slack_ns,-0.106102
wte,synth_cells,50691
wte,timed_endpoints,42597
wte,wire_length_um,603501
