name,figure,value
wte,bench_cycles,5078
wte,bench_sweep_bursts_per_cycle,8
wte,cell_area_um2,9027.88
wte,core_area_um2,64414.4
wte,die_area_um2,65515.5
wte,excepted_endpoints,8869
wte,exceptions,15
wte,hold_slack_ns,0.007306
wte,max_delays_ns,0.941
wte,period_ns,0.941
wte,power_mw,77.1457
wte,setup_slack_ns,0.007074
wte,synth_cells,51075
wte,timed_endpoints,42023
wte,wire_length_um,603661
wte-eco,bench_cycles,5079
wte-eco,bench_sweep_bursts_per_cycle,8
wte-eco,cell_area_um2,9034.02
wte-eco,core_area_um2,64414.4
wte-eco,die_area_um2,65515.5
wte-eco,excepted_endpoints,8873
wte-eco,exceptions,15
wte-eco,hold_slack_ns,0.011775
wte-eco,max_delays_ns,0.941
wte-eco,period_ns,0.941
wte-eco,power_mw,77.6168
wte-eco,setup_slack_ns,0.009724
wte-eco,synth_cells,50125
wte-eco,timed_endpoints,42035
wte-eco,wire_length_um,605575
