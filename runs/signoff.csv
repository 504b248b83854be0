name,figure,value
cashew_rx,bench_sample_rate_msps,10.667
cashew_rx,cell_area_um2,1.74535e+06
cashew_rx,core_area_um2,5.27583e+06
cashew_rx,die_area_um2,1.01124e+07
cashew_rx,excepted_endpoints,52260
cashew_rx,exceptions,23
cashew_rx,hold_slack_ns,0.050476
cashew_rx,max_delays_ns,48.474
cashew_rx,period_ns,8.474
cashew_rx,power_mw,106.247
cashew_rx,setup_slack_ns,0.410195
cashew_rx,synth_cells,85838
cashew_rx,timed_endpoints,160787
cashew_rx,wire_length_um,6.62941e+06
