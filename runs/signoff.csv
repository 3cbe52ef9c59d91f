name,figure,value
gambrel_jf,bench_cycles_per_event,140
gambrel_jf,bench_latency_cycles,390
gambrel_jf,cell_area_um2,19336.9
gambrel_jf,core_area_um2,47759.9
gambrel_jf,die_area_um2,47976.4
gambrel_jf,excepted_endpoints,368
gambrel_jf,exceptions,26
gambrel_jf,hold_slack_ns,0.009691
gambrel_jf,max_delays_ns,17.1381
gambrel_jf,period_ns,0.7127
gambrel_jf,power_mw,132.757
gambrel_jf,setup_slack_ns,0.028446
gambrel_jf,synth_cells,105094
gambrel_jf,timed_endpoints,112510
gambrel_jf,wire_length_um,866144
gambrel_jf_eco1,bench_cycles_per_event,140
gambrel_jf_eco1,bench_latency_cycles,390
gambrel_jf_eco1,cell_area_um2,19425.9
gambrel_jf_eco1,core_area_um2,47759.9
gambrel_jf_eco1,die_area_um2,47976.4
gambrel_jf_eco1,excepted_endpoints,364
gambrel_jf_eco1,exceptions,26
gambrel_jf_eco1,hold_slack_ns,0.009431
gambrel_jf_eco1,max_delays_ns,17.1381
gambrel_jf_eco1,period_ns,0.7127
gambrel_jf_eco1,power_mw,133.281
gambrel_jf_eco1,setup_slack_ns,0.026062
gambrel_jf_eco1,synth_cells,105176
gambrel_jf_eco1,timed_endpoints,112492
gambrel_jf_eco1,wire_length_um,875930
