name,figure,value
som_chip,bench_cycles,83036
som_chip,bench_labels_peak,53
som_chip,bench_spectrum_cycles,1024
som_chip,bench_window_from_ns,345357
som_chip,bench_window_to_ns,719198
som_chip,cell_area_um2,1.45532e+06
som_chip,core_area_um2,4.21477e+06
som_chip,die_area_um2,7.6397e+06
som_chip,excepted_endpoints,1132
som_chip,exceptions,16
som_chip,hold_slack_ns,0.091941
som_chip,max_delays_ns,33.39
som_chip,period_ns,8.695
som_chip,power_mw,44.2331
som_chip,setup_slack_ns,0.319277
som_chip,synth_cells,63744
som_chip,timed_endpoints,91775
som_chip,wire_length_um,4.16272e+06
