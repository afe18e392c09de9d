name,figure,value
som_chip,bench_chip_id,1.39771e+09
som_chip,bench_cycles,82497
som_chip,bench_labels_peak,64
som_chip,bench_spectrum_cycles,1024
som_chip,bench_window_from_ns,345357
som_chip,bench_window_to_ns,714511
som_chip,cell_area_um2,1.46485e+06
som_chip,core_area_um2,4.12045e+06
som_chip,die_area_um2,7.51308e+06
som_chip,excepted_endpoints,1132
som_chip,exceptions,18
som_chip,hold_slack_ns,0.089102
som_chip,max_delays_ns,33.39
som_chip,multicycles,3
som_chip,period_ns,8.695
som_chip,power_mw,65.8279
som_chip,setup_slack_ns,0.697358
som_chip,stdcell_power_mw,36.6146
som_chip,synth_cells,62580
som_chip,timed_endpoints,93002
som_chip,wire_length_um,4.40532e+06
