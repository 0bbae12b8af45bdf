name,figure,value
acq_channel,bench_channel_msps,940.1
acq_channel,bench_stop_ack_cycles,23
acq_channel,cell_area_um2,377575
acq_channel,core_area_um2,1.83508e+06
acq_channel,die_area_um2,1.85161e+06
acq_channel,excepted_endpoints,384
acq_channel,exceptions,8
acq_channel,hold_slack_ns,0.034195
acq_channel,max_delays_ns,3.404
acq_channel,period_ns,8.51
acq_channel,power_mw,32.7328
acq_channel,setup_slack_ns,0.131368
acq_channel,synth_cells,17542
acq_channel,timed_endpoints,13138
acq_channel,wire_length_um,1.34186e+06
acq_top,bench_channel_msps,940.1
acq_top,bench_stop_ack_cycles,23
acq_top,cell_area_um2,327588
acq_top,core_area_um2,8.65059e+06
acq_top,die_area_um2,8.69751e+06
acq_top,excepted_endpoints,7712
acq_top,exceptions,16
acq_top,hold_slack_ns,0.066359
acq_top,max_delays_ns,8.51
acq_top,period_ns,8.51
acq_top,power_mw,152.993
acq_top,setup_slack_ns,1.34801
acq_top,synth_cells,11295
acq_top,timed_endpoints,12934
acq_top,wire_length_um,2.66699e+06
