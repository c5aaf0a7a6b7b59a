name,figure,value
sorter,bench_bist_cycles,5799
sorter,bench_pixel_latency_cycles,4
sorter,bench_pixel_rate_mhz,50
sorter,cell_area_um2,1.1087e+06
sorter,core_area_um2,3.40181e+06
sorter,die_area_um2,6.57922e+06
sorter,excepted_endpoints,512
sorter,exceptions,16
sorter,hold_slack_ns,0.032652
sorter,max_delays_ns,10.51
sorter,period_ns,8.51
sorter,power_mw,35.2743
sorter,setup_slack_ns,0.149768
sorter,synth_cells,48990
sorter,timed_endpoints,71443
sorter,wire_length_um,3.79411e+06
