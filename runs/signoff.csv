name,figure,value
cashew_rx,bench_sample_rate_msps,10.667
cashew_rx,cell_area_um2,1.83816e+06
cashew_rx,core_area_um2,5.27583e+06
cashew_rx,die_area_um2,1.01124e+07
cashew_rx,excepted_endpoints,55136
cashew_rx,exceptions,28
cashew_rx,hold_slack_ns,0.050474
cashew_rx,max_delays_ns,60.974
cashew_rx,period_ns,8.474
cashew_rx,power_mw,110.341
cashew_rx,setup_slack_ns,0.233397
cashew_rx,synth_cells,90311
cashew_rx,timed_endpoints,169489
cashew_rx,wire_length_um,7.12552e+06
