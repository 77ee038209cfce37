name,figure,value
rre,bench_packet_cycles,65
rre,bench_throughput_1p3us_gbps,329.8
rre,bench_throughput_gbps,422.5
rre,cell_area_um2,10460.3
rre,core_area_um2,66960.7
rre,die_area_um2,69293.5
rre,excepted_endpoints,352
rre,exceptions,13
rre,hold_slack_ns,0.004079
rre,max_delays_ns,0.9
rre,period_ns,0.909
rre,power_mw,128.176
rre,setup_slack_ns,0.008406
rre,synth_cells,62088
rre,timed_endpoints,58924
rre,wire_length_um,799996
rre_eco,bench_packet_cycles,65
rre_eco,bench_throughput_1p3us_gbps,329.8
rre_eco,bench_throughput_gbps,422.5
rre_eco,cell_area_um2,10462.1
rre_eco,core_area_um2,66960.7
rre_eco,die_area_um2,69293.5
rre_eco,excepted_endpoints,352
rre_eco,exceptions,13
rre_eco,hold_slack_ns,0.00403
rre_eco,max_delays_ns,0.9
rre_eco,period_ns,0.909
rre_eco,power_mw,128.768
rre_eco,setup_slack_ns,0.005469
rre_eco,synth_cells,62088
rre_eco,timed_endpoints,58924
rre_eco,wire_length_um,799966
