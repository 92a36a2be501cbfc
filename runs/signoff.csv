name,figure,value
ifec_lane-base,bench_cycles,9639
ifec_lane-base,bench_latency_cycles,118
ifec_lane-base,bench_throughput_gbps,1700.2
ifec_lane-base,cell_area_um2,6359.55
ifec_lane-base,core_area_um2,14739.2
ifec_lane-base,die_area_um2,15300.2
ifec_lane-base,excepted_endpoints,0
ifec_lane-base,exceptions,4
ifec_lane-base,hold_slack_ns,0.00506
ifec_lane-base,period_ns,0.8462
ifec_lane-base,power_mw,58.3153
ifec_lane-base,setup_slack_ns,0.00565
ifec_lane-base,synth_cells,29137
ifec_lane-base,timed_endpoints,43912
ifec_lane-base,wire_length_um,412901
ifec_lane_strip-final,bench_cycles,9639
ifec_lane_strip-final,bench_latency_cycles,118
ifec_lane_strip-final,bench_throughput_gbps,1700.2
ifec_lane_strip-final,cell_area_um2,6210.06
ifec_lane_strip-final,core_area_um2,13765.9
ifec_lane_strip-final,die_area_um2,14314.6
ifec_lane_strip-final,excepted_endpoints,0
ifec_lane_strip-final,exceptions,4
ifec_lane_strip-final,free_utilisation_pct,62.9532
ifec_lane_strip-final,hold_slack_ns,0.003114
ifec_lane_strip-final,period_ns,0.8462
ifec_lane_strip-final,power_mw,59.6554
ifec_lane_strip-final,setup_slack_ns,0.003163
ifec_lane_strip-final,synth_cells,29098
ifec_lane_strip-final,timed_endpoints,43912
ifec_lane_strip-final,wire_length_um,471995
ifec_top-base,bench_cycles,9639
ifec_top-base,bench_latency_cycles,118
ifec_top-base,bench_throughput_gbps,1700.2
ifec_top-base,cell_area_um2,4352.47
ifec_top-base,core_area_um2,275238
ifec_top-base,die_area_um2,278828
ifec_top-base,excepted_endpoints,336
ifec_top-base,exceptions,20
ifec_top-base,hold_slack_ns,-0.00356
ifec_top-base,max_delays_ns,0.8462
ifec_top-base,period_ns,0.8462
ifec_top-base,power_mw,510.605
ifec_top-base,setup_slack_ns,0.004376
ifec_top-base,synth_cells,13115
ifec_top-base,timed_endpoints,32050
ifec_top-base,wire_length_um,1.81167e+06
