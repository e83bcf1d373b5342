name,figure,value
svr,bench_latency_cycles,24
svr,bench_throughput_gbps,51
svr,bench_workload_end_ns,6078.5
svr,bench_workload_start_ns,466
svr,cell_area_um2,9579.96
svr,core_area_um2,94184.2
svr,die_area_um2,95615.1
svr,excepted_endpoints,8
svr,exceptions,12
svr,hold_slack_ns,0.009904
svr,latency_spread_cycles,0
svr,max_delays_ns,0.47
svr,period_ns,0.941176
svr,power_mw,130.555
svr,setup_slack_ns,0.075773
svr,synth_cells,44740
svr,timed_endpoints,45622
svr,wire_length_um,677125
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
