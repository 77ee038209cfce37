name,figure,value
rre,bench_packet_cycles,65
rre,bench_throughput_gbps,422.5
rre,cell_area_um2,11044.2
rre,core_area_um2,66960.7
rre,die_area_um2,69293.5
rre,excepted_endpoints,364
rre,exceptions,13
rre,hold_slack_ns,-0.012782
rre,max_delays_ns,0.9
rre,period_ns,0.909
rre,power_mw,138.377
rre,setup_slack_ns,-0.01357
rre,synth_cells,61876
rre,timed_endpoints,58757
rre,wire_length_um,782551
