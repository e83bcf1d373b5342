name,figure,value
svr_lane,bench_latency_cycles,24
svr_lane,bench_throughput_gbps,51
svr_lane,bench_workload_end_ns,6078.5
svr_lane,bench_workload_start_ns,466
svr_lane,cell_area_um2,3301.51
svr_lane,core_area_um2,5260.32
svr_lane,die_area_um2,5585.16
svr_lane,excepted_endpoints,1
svr_lane,exceptions,2
svr_lane,hold_slack_ns,0.009538
svr_lane,period_ns,0.941176
svr_lane,power_mw,6.38765
svr_lane,setup_slack_ns,0.080396
svr_lane,synth_cells,21249
svr_lane,timed_endpoints,10629
svr_lane,wire_length_um,122726
