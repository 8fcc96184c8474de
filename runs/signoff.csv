name,figure,value
mignonette_eq,bench_burst_cycles,1160
mignonette_eq,bench_latency_cycles,1413
mignonette_eq,cell_area_um2,2.17336e+06
mignonette_eq,core_area_um2,4.37856e+06
mignonette_eq,die_area_um2,4.56552e+06
mignonette_eq,excepted_endpoints,2050
mignonette_eq,exceptions,16
mignonette_eq,hold_slack_ns,0.092623
mignonette_eq,max_delays_ns,6
mignonette_eq,period_ns,6.41
mignonette_eq,power_mw,44.4004
mignonette_eq,setup_slack_ns,0.185604
mignonette_eq,synth_cells,135297
mignonette_eq,timed_endpoints,56167
mignonette_eq,wire_length_um,8.47225e+06
