name,figure,value
sokcho_dm,bench_cycles,98798
sokcho_dm,bench_lanes,1
sokcho_dm,bench_latency_cycles,15
sokcho_dm,bench_pixels_per_cycle,1
sokcho_dm,cell_area_um2,6809.92
sokcho_dm,core_area_um2,20176.4
sokcho_dm,die_area_um2,20831.9
sokcho_dm,excepted_endpoints,26056
sokcho_dm,exceptions,15
sokcho_dm,hold_slack_ns,0.004621
sokcho_dm,max_delays_ns,0.889
sokcho_dm,period_ns,0.889
sokcho_dm,pixels_per_lane_cycle,1
sokcho_dm,power_mw,37.1393
sokcho_dm,setup_slack_ns,0.085954
sokcho_dm,synth_cells,40967
sokcho_dm,throughput_gpixel_s,1.12486
sokcho_dm,timed_endpoints,43757
sokcho_dm,wire_length_um,250480
sokcho_dm_1g25,bench_cycles,98916
sokcho_dm_1g25,bench_lanes,1
sokcho_dm_1g25,bench_latency_cycles,15
sokcho_dm_1g25,bench_pixels_per_cycle,1
sokcho_dm_1g25,cell_area_um2,6889.34
sokcho_dm_1g25,core_area_um2,20176.4
sokcho_dm_1g25,die_area_um2,20831.9
sokcho_dm_1g25,excepted_endpoints,26083
sokcho_dm_1g25,exceptions,15
sokcho_dm_1g25,hold_slack_ns,0.009173
sokcho_dm_1g25,max_delays_ns,0.8
sokcho_dm_1g25,period_ns,0.8
sokcho_dm_1g25,pixels_per_lane_cycle,1
sokcho_dm_1g25,power_mw,40.2259
sokcho_dm_1g25,setup_slack_ns,0.034252
sokcho_dm_1g25,synth_cells,41423
sokcho_dm_1g25,throughput_gpixel_s,1.25
sokcho_dm_1g25,timed_endpoints,43802
sokcho_dm_1g25,wire_length_um,257910
sokcho_dm_4k,bench_cycles,98798
sokcho_dm_4k,bench_lanes,1
sokcho_dm_4k,bench_latency_cycles,15
sokcho_dm_4k,bench_pixels_per_cycle,1
sokcho_dm_4k,cell_area_um2,6839.55
sokcho_dm_4k,core_area_um2,16070.7
sokcho_dm_4k,die_area_um2,16656.2
sokcho_dm_4k,excepted_endpoints,26080
sokcho_dm_4k,exceptions,15
sokcho_dm_4k,hold_slack_ns,0.006682
sokcho_dm_4k,max_delays_ns,0.889
sokcho_dm_4k,period_ns,0.889
sokcho_dm_4k,pixels_per_lane_cycle,1
sokcho_dm_4k,power_mw,24.5224
sokcho_dm_4k,setup_slack_ns,0.051057
sokcho_dm_4k,synth_cells,40949
sokcho_dm_4k,throughput_gpixel_s,1.12486
sokcho_dm_4k,timed_endpoints,43793
sokcho_dm_4k,wire_length_um,241536
sokcho_dm_eco1,bench_cycles,98798
sokcho_dm_eco1,bench_lanes,1
sokcho_dm_eco1,bench_latency_cycles,15
sokcho_dm_eco1,bench_pixels_per_cycle,1
sokcho_dm_eco1,cell_area_um2,6818.22
sokcho_dm_eco1,core_area_um2,20176.4
sokcho_dm_eco1,die_area_um2,20831.9
sokcho_dm_eco1,excepted_endpoints,26083
sokcho_dm_eco1,exceptions,15
sokcho_dm_eco1,hold_slack_ns,0.004621
sokcho_dm_eco1,max_delays_ns,0.889
sokcho_dm_eco1,period_ns,0.889
sokcho_dm_eco1,pixels_per_lane_cycle,1
sokcho_dm_eco1,power_mw,37.1555
sokcho_dm_eco1,setup_slack_ns,0.085954
sokcho_dm_eco1,synth_cells,40965
sokcho_dm_eco1,throughput_gpixel_s,1.12486
sokcho_dm_eco1,timed_endpoints,43802
sokcho_dm_eco1,wire_length_um,251193
sokcho_dm_x2,bench_cycles,52718
sokcho_dm_x2,bench_lanes,2
sokcho_dm_x2,bench_latency_cycles,15
sokcho_dm_x2,bench_pixels_per_cycle,2
sokcho_dm_x2,cell_area_um2,9101.26
sokcho_dm_x2,core_area_um2,23796.9
sokcho_dm_x2,die_area_um2,24508.4
sokcho_dm_x2,excepted_endpoints,30223
sokcho_dm_x2,exceptions,15
sokcho_dm_x2,hold_slack_ns,0.004775
sokcho_dm_x2,max_delays_ns,0.889
sokcho_dm_x2,period_ns,0.889
sokcho_dm_x2,pixels_per_lane_cycle,1
sokcho_dm_x2,power_mw,46.447
sokcho_dm_x2,setup_slack_ns,0.052418
sokcho_dm_x2,synth_cells,56933
sokcho_dm_x2,throughput_gpixel_s,2.24972
sokcho_dm_x2,timed_endpoints,50774
sokcho_dm_x2,wire_length_um,691347
sokcho_dm_x2_eco1,bench_cycles,52718
sokcho_dm_x2_eco1,bench_lanes,2
sokcho_dm_x2_eco1,bench_latency_cycles,15
sokcho_dm_x2_eco1,bench_pixels_per_cycle,2
sokcho_dm_x2_eco1,cell_area_um2,9097.29
sokcho_dm_x2_eco1,core_area_um2,23796.9
sokcho_dm_x2_eco1,die_area_um2,24508.4
sokcho_dm_x2_eco1,excepted_endpoints,30229
sokcho_dm_x2_eco1,exceptions,15
sokcho_dm_x2_eco1,hold_slack_ns,0.007815
sokcho_dm_x2_eco1,max_delays_ns,0.889
sokcho_dm_x2_eco1,period_ns,0.889
sokcho_dm_x2_eco1,pixels_per_lane_cycle,1
sokcho_dm_x2_eco1,power_mw,46.6988
sokcho_dm_x2_eco1,setup_slack_ns,0.060454
sokcho_dm_x2_eco1,synth_cells,56724
sokcho_dm_x2_eco1,throughput_gpixel_s,2.24972
sokcho_dm_x2_eco1,timed_endpoints,50784
sokcho_dm_x2_eco1,wire_length_um,715950
sokcho_dm_x2_lp,bench_cycles,52718
sokcho_dm_x2_lp,bench_lanes,2
sokcho_dm_x2_lp,bench_latency_cycles,15
sokcho_dm_x2_lp,bench_pixels_per_cycle,2
sokcho_dm_x2_lp,cell_area_um2,9085.53
sokcho_dm_x2_lp,core_area_um2,23796.9
sokcho_dm_x2_lp,die_area_um2,24508.4
sokcho_dm_x2_lp,excepted_endpoints,30271
sokcho_dm_x2_lp,exceptions,15
sokcho_dm_x2_lp,hold_slack_ns,0.007166
sokcho_dm_x2_lp,max_delays_ns,0.889
sokcho_dm_x2_lp,period_ns,0.889
sokcho_dm_x2_lp,pixels_per_lane_cycle,1
sokcho_dm_x2_lp,power_mw,30.9262
sokcho_dm_x2_lp,setup_slack_ns,0.047818
sokcho_dm_x2_lp,synth_cells,56535
sokcho_dm_x2_lp,throughput_gpixel_s,2.24972
sokcho_dm_x2_lp,timed_endpoints,50826
sokcho_dm_x2_lp,wire_length_um,762579
