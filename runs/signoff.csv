name,figure,value
unukalhai-reva,bench_lane_cycles,529
unukalhai-reva,bench_overruns,0
unukalhai-reva,bench_tone_latency,6
unukalhai-reva,cell_area_um2,1.55115e+06
unukalhai-reva,core_area_um2,4.63952e+06
unukalhai-reva,die_area_um2,4.73619e+06
unukalhai-reva,excepted_endpoints,5096
unukalhai-reva,exceptions,14
unukalhai-reva,hold_slack_ns,0.047437
unukalhai-reva,max_delays_ns,93.8379
unukalhai-reva,period_ns,8.5106
unukalhai-reva,power_mw,107.735
unukalhai-reva,setup_slack_ns,0.114234
unukalhai-reva,synth_cells,119883
unukalhai-reva,timed_endpoints,49615
unukalhai-reva,wire_length_um,6.33751e+06
