name,figure,value
dessiatine,bench_latency_cycles,17
dessiatine,bench_samples_per_cycle,1
dessiatine,cell_area_um2,12215.9
dessiatine,core_area_um2,40560.3
dessiatine,die_area_um2,42354.9
dessiatine,excepted_endpoints,3312
dessiatine,exceptions,42
dessiatine,hold_slack_ns,0.000655
dessiatine,max_delays_ns,11.831
dessiatine,period_ns,0.8138
dessiatine,power_mw,126.824
dessiatine,setup_slack_ns,0.003363
dessiatine,synth_cells,87232
dessiatine,timed_endpoints,60809
dessiatine,wire_length_um,608287
