name,figure,value
gambrel_jf,bench_cycles_per_event,140
gambrel_jf,bench_latency_cycles,390
gambrel_jf,cell_area_um2,19316.4
gambrel_jf,core_area_um2,47759.9
gambrel_jf,die_area_um2,47976.4
gambrel_jf,synth_cells,105285
