name,figure,value
mignonette_eq,bench_burst_cycles,460
mignonette_eq,bench_latency_cycles,1117
mignonette_eq,cell_area_um2,2.61498e+06
mignonette_eq,core_area_um2,5.0205e+06
mignonette_eq,die_area_um2,5.22057e+06
mignonette_eq,excepted_endpoints,1498
mignonette_eq,exceptions,16
mignonette_eq,hold_slack_ns,0.101451
mignonette_eq,max_delays_ns,6
mignonette_eq,period_ns,6.41
mignonette_eq,power_mw,35.6736
mignonette_eq,setup_slack_ns,0.153165
mignonette_eq,synth_cells,172090
mignonette_eq,timed_endpoints,53507
mignonette_eq,wire_length_um,1.17014e+07
