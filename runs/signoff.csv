name,figure,value
iex,bench_core_cycles_per_sample,2
iex,bench_latency_rx_periods,1408
iex,bench_power_window_end_ns,233191
iex,bench_power_window_start_ns,199762
iex,cell_area_um2,465692
iex,core_area_um2,5.02343e+06
iex,die_area_um2,5.11477e+06
iex,excepted_endpoints,5536
iex,exceptions,31
iex,hold_slack_ns,0.05334
iex,max_delays_ns,32.5
iex,multicycles,-1
iex,period_ns,12.5
iex,power_mw,137.054
iex,setup_slack_ns,0.175893
iex,synth_cells,48337
iex,timed_endpoints,26248
iex,wire_length_um,2.11262e+06
