name,figure,value
mignonette_eq,bench_burst_cycles,460
mignonette_eq,bench_latency_cycles,1117
mignonette_eq,cell_area_um2,2.71807e+06
mignonette_eq,core_area_um2,4.87086e+06
mignonette_eq,die_area_um2,5.06792e+06
mignonette_eq,excepted_endpoints,624
mignonette_eq,exceptions,14
mignonette_eq,hold_slack_ns,-0.167689
mignonette_eq,max_delays_ns,6
mignonette_eq,period_ns,6.41
mignonette_eq,power_mw,32.2585
mignonette_eq,setup_slack_ns,-10.5469
mignonette_eq,synth_cells,172690
mignonette_eq,timed_endpoints,53507
mignonette_eq,wire_length_um,1.36238e+07
