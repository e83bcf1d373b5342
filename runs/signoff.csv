name,figure,value
svr,bench_latency_cycles,24
svr,bench_throughput_gbps,51
svr,bench_workload_end_ns,6078.5
svr,bench_workload_start_ns,466
svr,cell_area_um2,9512.06
svr,core_area_um2,94184.2
svr,die_area_um2,95615.1
svr,excepted_endpoints,8
svr,exceptions,12
svr,hold_slack_ns,0.013877
svr,latency_spread_cycles,0
svr,max_delays_ns,0.47
svr,period_ns,0.941176
svr,power_mw,92.9795
svr,setup_slack_ns,0.050763
svr,synth_cells,44298
svr,timed_endpoints,45894
svr,top_power_mw,31.5507
svr,wire_length_um,660703
svr_eco1,bench_latency_cycles,24
svr_eco1,bench_throughput_gbps,51
svr_eco1,bench_workload_end_ns,6078.5
svr_eco1,bench_workload_start_ns,466
svr_eco1,cell_area_um2,9655.56
svr_eco1,core_area_um2,94184.2
svr_eco1,die_area_um2,95615.1
svr_eco1,excepted_endpoints,8
svr_eco1,exceptions,12
svr_eco1,hold_slack_ns,0.009915
svr_eco1,latency_spread_cycles,0
svr_eco1,max_delays_ns,0.47
svr_eco1,period_ns,0.941176
svr_eco1,power_mw,129.994
svr_eco1,setup_slack_ns,0.056865
svr_eco1,synth_cells,44812
svr_eco1,timed_endpoints,45622
svr_eco1,wire_length_um,677521
svr_lane,bench_latency_cycles,24
svr_lane,bench_throughput_gbps,51
svr_lane,bench_workload_end_ns,6078.5
svr_lane,bench_workload_start_ns,466
svr_lane,cell_area_um2,3415.29
svr_lane,core_area_um2,5260.32
svr_lane,die_area_um2,5585.16
svr_lane,excepted_endpoints,1
svr_lane,exceptions,2
svr_lane,hold_slack_ns,0.01533
svr_lane,period_ns,0.941176
svr_lane,power_mw,6.03026
svr_lane,setup_slack_ns,0.038294
svr_lane,synth_cells,21335
svr_lane,timed_endpoints,10659
svr_lane,wire_length_um,128599
svr_lane_eco1,bench_latency_cycles,24
svr_lane_eco1,bench_throughput_gbps,51
svr_lane_eco1,bench_workload_end_ns,6078.5
svr_lane_eco1,bench_workload_start_ns,466
svr_lane_eco1,cell_area_um2,3321.35
svr_lane_eco1,core_area_um2,5260.32
svr_lane_eco1,die_area_um2,5585.16
svr_lane_eco1,excepted_endpoints,1
svr_lane_eco1,exceptions,2
svr_lane_eco1,hold_slack_ns,0.008028
svr_lane_eco1,period_ns,0.941176
svr_lane_eco1,power_mw,6.3346
svr_lane_eco1,setup_slack_ns,0.089073
svr_lane_eco1,synth_cells,21315
svr_lane_eco1,timed_endpoints,10629
svr_lane_eco1,wire_length_um,124655
