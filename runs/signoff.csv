name,figure,value
cashew_rx,bench_sample_rate_msps,10.667
cashew_rx,cell_area_um2,1.7551e+06
cashew_rx,core_area_um2,5.27583e+06
cashew_rx,die_area_um2,1.01124e+07
cashew_rx,excepted_endpoints,52256
cashew_rx,exceptions,23
cashew_rx,hold_slack_ns,0.035037
cashew_rx,max_delays_ns,48.474
cashew_rx,period_ns,8.474
cashew_rx,power_mw,106.228
cashew_rx,setup_slack_ns,0.469636
cashew_rx,synth_cells,85838
cashew_rx,timed_endpoints,160785
cashew_rx,wire_length_um,6.64348e+06
