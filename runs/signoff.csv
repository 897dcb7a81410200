name,figure,value
unukalhai-eco-reva,bench_lane_cycles,529
unukalhai-eco-reva,bench_overruns,0
unukalhai-eco-reva,bench_tone_latency,6
unukalhai-eco-reva,cell_area_um2,1.55444e+06
unukalhai-eco-reva,core_area_um2,4.63952e+06
unukalhai-eco-reva,die_area_um2,4.73619e+06
unukalhai-eco-reva,excepted_endpoints,5096
unukalhai-eco-reva,exceptions,14
unukalhai-eco-reva,hold_slack_ns,0.045639
unukalhai-eco-reva,max_delays_ns,93.8379
unukalhai-eco-reva,period_ns,8.5106
unukalhai-eco-reva,power_mw,107.742
unukalhai-eco-reva,setup_slack_ns,0.111195
unukalhai-eco-reva,synth_cells,120119
unukalhai-eco-reva,timed_endpoints,49615
unukalhai-eco-reva,wire_length_um,6.35668e+06
unukalhai-eco-revb,bench_lane_cycles,529
unukalhai-eco-revb,bench_overruns,0
unukalhai-eco-revb,bench_tone_latency,6
unukalhai-eco-revb,cell_area_um2,1.54628e+06
unukalhai-eco-revb,core_area_um2,4.40186e+06
unukalhai-eco-revb,die_area_um2,4.49678e+06
unukalhai-eco-revb,excepted_endpoints,5096
unukalhai-eco-revb,exceptions,14
unukalhai-eco-revb,hold_slack_ns,0.036854
unukalhai-eco-revb,max_delays_ns,93.8379
unukalhai-eco-revb,period_ns,8.5106
unukalhai-eco-revb,power_mw,107.661
unukalhai-eco-revb,setup_slack_ns,0.049679
unukalhai-eco-revb,synth_cells,120119
unukalhai-eco-revb,timed_endpoints,49615
unukalhai-eco-revb,wire_length_um,6.26272e+06
unukalhai-reva,bench_lane_cycles,529
unukalhai-reva,bench_overruns,0
unukalhai-reva,bench_tone_latency,6
unukalhai-reva,cell_area_um2,1.56318e+06
unukalhai-reva,core_area_um2,4.63952e+06
unukalhai-reva,die_area_um2,4.73619e+06
unukalhai-reva,excepted_endpoints,5232
unukalhai-reva,exceptions,14
unukalhai-reva,hold_slack_ns,0.049417
unukalhai-reva,max_delays_ns,93.8379
unukalhai-reva,period_ns,8.5106
unukalhai-reva,power_mw,41.1787
unukalhai-reva,setup_slack_ns,0.106094
unukalhai-reva,synth_cells,113609
unukalhai-reva,timed_endpoints,49589
unukalhai-reva,wire_length_um,6.44258e+06
unukalhai-revb,bench_lane_cycles,529
unukalhai-revb,bench_overruns,0
unukalhai-revb,bench_tone_latency,6
unukalhai-revb,cell_area_um2,1.5577e+06
unukalhai-revb,core_area_um2,4.40186e+06
unukalhai-revb,die_area_um2,4.49678e+06
unukalhai-revb,excepted_endpoints,5228
unukalhai-revb,exceptions,14
unukalhai-revb,hold_slack_ns,0.050504
unukalhai-revb,max_delays_ns,93.8379
unukalhai-revb,period_ns,8.5106
unukalhai-revb,power_mw,40.2855
unukalhai-revb,setup_slack_ns,0.104627
unukalhai-revb,synth_cells,113609
unukalhai-revb,timed_endpoints,49587
unukalhai-revb,wire_length_um,6.57916e+06
