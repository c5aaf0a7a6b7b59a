name,figure,value
sorter,bench_bist_cycles,6069
sorter,bench_pixel_latency_cycles,4
sorter,bench_pixel_rate_mhz,50
sorter,cell_area_um2,1.0796e+06
sorter,core_area_um2,3.40181e+06
sorter,die_area_um2,6.57922e+06
sorter,excepted_endpoints,512
sorter,exceptions,16
sorter,hold_slack_ns,0.019761
sorter,max_delays_ns,10.51
sorter,period_ns,8.51
sorter,power_mw,34.2577
sorter,setup_slack_ns,0.125012
sorter,synth_cells,46880
sorter,timed_endpoints,70581
sorter,wire_length_um,3.63361e+06
