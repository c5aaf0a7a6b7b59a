name,figure,value
sorter,bench_bist_cycles,5799
sorter,bench_pixel_latency_cycles,4
sorter,bench_pixel_rate_mhz,50
sorter,cell_area_um2,1.10434e+06
sorter,core_area_um2,3.40181e+06
sorter,die_area_um2,6.57922e+06
sorter,excepted_endpoints,516
sorter,exceptions,16
sorter,hold_slack_ns,0.016039
sorter,max_delays_ns,10.51
sorter,period_ns,8.51
sorter,power_mw,35.3078
sorter,setup_slack_ns,0.272695
sorter,synth_cells,48422
sorter,timed_endpoints,71278
sorter,wire_length_um,3.7209e+06
