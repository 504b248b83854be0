name,figure,value
cashew_rx,bench_sample_rate_msps,10.667
cashew_rx,cell_area_um2,1.73808e+06
cashew_rx,core_area_um2,5.27583e+06
cashew_rx,die_area_um2,1.01124e+07
cashew_rx,excepted_endpoints,51978
cashew_rx,exceptions,23
cashew_rx,hold_slack_ns,0.044293
cashew_rx,max_delays_ns,48.474
cashew_rx,period_ns,8.474
cashew_rx,power_mw,105.66
cashew_rx,setup_slack_ns,-0.162676
cashew_rx,synth_cells,85760
cashew_rx,timed_endpoints,159921
cashew_rx,wire_length_um,6.64728e+06
