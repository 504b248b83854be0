name,figure,value
cashew_rx,bench_sample_rate_msps,10.667
cashew_rx,cell_area_um2,1.82327e+06
cashew_rx,core_area_um2,5.27583e+06
cashew_rx,die_area_um2,1.01124e+07
cashew_rx,excepted_endpoints,54728
cashew_rx,exceptions,28
cashew_rx,hold_slack_ns,0.050381
cashew_rx,max_delays_ns,60.974
cashew_rx,period_ns,8.474
cashew_rx,power_mw,109.306
cashew_rx,setup_slack_ns,0.000219
cashew_rx,synth_cells,90058
cashew_rx,timed_endpoints,168195
cashew_rx,wire_length_um,7.09953e+06
