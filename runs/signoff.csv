name,figure,value
rre,bench_packet_cycles,65
rre,bench_throughput_1p3us_gbps,326.7
rre,bench_throughput_gbps,412.7
rre,cell_area_um2,10421.8
rre,core_area_um2,66960.7
rre,die_area_um2,69293.5
rre,excepted_endpoints,348
rre,exceptions,13
rre,hold_slack_ns,0.004122
rre,max_delays_ns,0.9
rre,period_ns,0.909
rre,power_mw,127.606
rre,setup_slack_ns,0.005113
rre,synth_cells,61725
rre,timed_endpoints,58947
rre,wire_length_um,786205
rre_eco,bench_packet_cycles,65
rre_eco,bench_throughput_1p3us_gbps,326.7
rre_eco,bench_throughput_gbps,412.7
rre_eco,cell_area_um2,10422
rre_eco,core_area_um2,66960.7
rre_eco,die_area_um2,69293.5
rre_eco,excepted_endpoints,348
rre_eco,exceptions,13
rre_eco,hold_slack_ns,0.004336
rre_eco,max_delays_ns,0.9
rre_eco,period_ns,0.909
rre_eco,power_mw,128.171
rre_eco,setup_slack_ns,0.005702
rre_eco,synth_cells,61725
rre_eco,timed_endpoints,58947
rre_eco,wire_length_um,786218
