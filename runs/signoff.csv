name,figure,value
dessiatine,bench_latency_cycles,17
dessiatine,bench_samples_per_cycle,1
dessiatine,cell_area_um2,12206.4
dessiatine,core_area_um2,40560.3
dessiatine,die_area_um2,42354.9
dessiatine,excepted_endpoints,3923
dessiatine,exceptions,45
dessiatine,hold_slack_ns,0.005091
dessiatine,max_delays_ns,15.4931
dessiatine,period_ns,0.8138
dessiatine,power_mw,126.656
dessiatine,setup_slack_ns,0.001665
dessiatine,synth_cells,87373
dessiatine,timed_endpoints,60858
dessiatine,wire_length_um,608424
dessiatine_comp,bench_envelope_error_pct,0.278
dessiatine_comp,bench_latency_cycles,18
dessiatine_comp,bench_samples_per_cycle,1
dessiatine_comp,cell_area_um2,12585.4
dessiatine_comp,core_area_um2,44097.3
dessiatine_comp,die_area_um2,45967.7
dessiatine_comp,excepted_endpoints,3859
dessiatine_comp,exceptions,45
dessiatine_comp,hold_slack_ns,0.003609
dessiatine_comp,max_delays_ns,15.4931
dessiatine_comp,period_ns,0.8138
dessiatine_comp,power_mw,135.086
dessiatine_comp,setup_slack_ns,0.003533
dessiatine_comp,synth_cells,89655
dessiatine_comp,timed_endpoints,64453
dessiatine_comp,wire_length_um,642964
dessiatine_eco1,bench_latency_cycles,17
dessiatine_eco1,bench_samples_per_cycle,1
dessiatine_eco1,cell_area_um2,12219.4
dessiatine_eco1,core_area_um2,40560.3
dessiatine_eco1,die_area_um2,42354.9
dessiatine_eco1,excepted_endpoints,3923
dessiatine_eco1,exceptions,45
dessiatine_eco1,hold_slack_ns,0.004
dessiatine_eco1,max_delays_ns,15.4931
dessiatine_eco1,period_ns,0.8138
dessiatine_eco1,power_mw,126.672
dessiatine_eco1,setup_slack_ns,0.001664
dessiatine_eco1,synth_cells,87266
dessiatine_eco1,timed_endpoints,60900
dessiatine_eco1,wire_length_um,610561
