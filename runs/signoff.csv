name,figure,value
mignonette_eq,bench_burst_cycles,1185
mignonette_eq,bench_latency_cycles,1362
mignonette_eq,cell_area_um2,2.41584e+06
mignonette_eq,core_area_um2,4.73457e+06
mignonette_eq,die_area_um2,4.92891e+06
mignonette_eq,excepted_endpoints,2144
mignonette_eq,exceptions,16
mignonette_eq,hold_slack_ns,0.120565
mignonette_eq,max_delays_ns,6
mignonette_eq,period_ns,6.41
mignonette_eq,power_mw,45.4451
mignonette_eq,setup_slack_ns,0.217264
mignonette_eq,synth_cells,144455
mignonette_eq,timed_endpoints,64944
mignonette_eq,wire_length_um,8.7533e+06
