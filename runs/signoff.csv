name,figure,value
unukalhai-reva,bench_lane_cycles,529
unukalhai-reva,bench_overruns,0
unukalhai-reva,bench_tone_latency,6
unukalhai-reva,cell_area_um2,1.549e+06
unukalhai-reva,core_area_um2,4.63871e+06
unukalhai-reva,die_area_um2,4.73537e+06
unukalhai-reva,excepted_endpoints,5078
unukalhai-reva,exceptions,14
unukalhai-reva,hold_slack_ns,-0.050413
unukalhai-reva,max_delays_ns,93.8379
unukalhai-reva,period_ns,8.5106
unukalhai-reva,power_mw,104.448
unukalhai-reva,setup_slack_ns,-2.70525
unukalhai-reva,synth_cells,121963
unukalhai-reva,timed_endpoints,49214
unukalhai-reva,wire_length_um,6.17989e+06
