name,figure,value
mignonette_eq,bench_burst_cycles,933
mignonette_eq,bench_latency_cycles,1417
mignonette_eq,cell_area_um2,2.52673e+06
mignonette_eq,core_area_um2,4.85633e+06
mignonette_eq,die_area_um2,5.05313e+06
mignonette_eq,excepted_endpoints,1970
mignonette_eq,exceptions,16
mignonette_eq,hold_slack_ns,0.097522
mignonette_eq,max_delays_ns,6
mignonette_eq,period_ns,6.41
mignonette_eq,power_mw,43.5267
mignonette_eq,setup_slack_ns,0.124482
mignonette_eq,synth_cells,162982
mignonette_eq,timed_endpoints,63885
mignonette_eq,wire_length_um,9.39472e+06
