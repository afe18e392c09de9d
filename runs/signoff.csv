name,figure,value
som_chip,bench_chip_id,1.39771e+09
som_chip,bench_cycles,82497
som_chip,bench_labels_peak,64
som_chip,bench_spectrum_cycles,1024
som_chip,bench_window_from_ns,345357
som_chip,bench_window_to_ns,714511
som_chip,cell_area_um2,1.493e+06
som_chip,core_area_um2,4.16405e+06
som_chip,die_area_um2,7.5735e+06
som_chip,excepted_endpoints,1136
som_chip,exceptions,16
som_chip,hold_slack_ns,0.084025
som_chip,max_delays_ns,33.39
som_chip,period_ns,8.695
som_chip,power_mw,40.906
som_chip,setup_slack_ns,0.010749
som_chip,synth_cells,65699
som_chip,timed_endpoints,92161
som_chip,wire_length_um,4.46644e+06
