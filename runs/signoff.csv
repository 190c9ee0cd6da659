name,figure,value
llr_channel,bench_line_gbps,127.36
llr_channel,cell_area_um2,4772.57
llr_channel,core_area_um2,7334.15
llr_channel,die_area_um2,7738.07
llr_channel,excepted_endpoints,1200
llr_channel,exceptions,8
llr_channel,hold_slack_ns,0.007462
llr_channel,max_delays_ns,0.7
llr_channel,period_ns,0.8889
llr_channel,power_mw,16.1949
llr_channel,setup_slack_ns,0.010306
llr_channel,synth_cells,22934
llr_channel,timed_endpoints,30231
llr_channel,wire_length_um,166239
llr_top,bench_line_gbps,127.36
llr_top,cell_area_um2,9627.9
llr_top,core_area_um2,132193
llr_top,die_area_um2,133933
llr_top,excepted_endpoints,52
llr_top,exceptions,6
llr_top,hold_slack_ns,0.007862
llr_top,max_delays_ns,0.7
llr_top,period_ns,0.8889
llr_top,power_mw,399.376
llr_top,setup_slack_ns,0.018877
llr_top,synth_cells,46625
llr_top,timed_endpoints,67396
llr_top,wire_length_um,575796
