name,figure,value
psr_hash,bench_frame_cycles,8120
psr_hash,cell_area_um2,2290.11
psr_hash,core_area_um2,7962.31
psr_hash,die_area_um2,8441.47
psr_hash,excepted_endpoints,0
psr_hash,exceptions,4
psr_hash,hold_slack_ns,0.011275
psr_hash,period_ns,0.943
psr_hash,power_mw,5.96525
psr_hash,setup_slack_ns,0.040083
psr_hash,synth_cells,12913
psr_hash,timed_endpoints,10028
psr_hash,wire_length_um,131532
psr_hash_eco,bench_frame_cycles,8120
psr_hash_eco,cell_area_um2,2290.47
psr_hash_eco,core_area_um2,7962.31
psr_hash_eco,die_area_um2,8441.47
psr_hash_eco,excepted_endpoints,0
psr_hash_eco,exceptions,4
psr_hash_eco,hold_slack_ns,0.011269
psr_hash_eco,period_ns,0.943
psr_hash_eco,power_mw,5.96757
psr_hash_eco,setup_slack_ns,0.04089
psr_hash_eco,synth_cells,12924
psr_hash_eco,timed_endpoints,10032
psr_hash_eco,wire_length_um,131713
psr_lane,bench_frame_cycles,8120
psr_lane,cell_area_um2,3388.46
psr_lane,core_area_um2,12093.7
psr_lane,die_area_um2,12624.2
psr_lane,excepted_endpoints,0
psr_lane,exceptions,4
psr_lane,hold_slack_ns,0.009457
psr_lane,period_ns,0.943
psr_lane,power_mw,10.2704
psr_lane,setup_slack_ns,0.0317
psr_lane,synth_cells,19199
psr_lane,timed_endpoints,19950
psr_lane,wire_length_um,173920
psr_lane_eco,bench_frame_cycles,8120
psr_lane_eco,cell_area_um2,3382.73
psr_lane_eco,core_area_um2,12093.7
psr_lane_eco,die_area_um2,12624.2
psr_lane_eco,excepted_endpoints,0
psr_lane_eco,exceptions,4
psr_lane_eco,hold_slack_ns,0.009585
psr_lane_eco,period_ns,0.943
psr_lane_eco,power_mw,10.2579
psr_lane_eco,setup_slack_ns,0.03198
psr_lane_eco,synth_cells,19167
psr_lane_eco,timed_endpoints,19922
psr_lane_eco,wire_length_um,173903
psr_top,bench_frame_cycles,8120
psr_top,cell_area_um2,2157.11
psr_top,core_area_um2,78550
psr_top,die_area_um2,79840.1
psr_top,excepted_endpoints,818
psr_top,exceptions,18
psr_top,hold_slack_ns,0.005164
psr_top,max_delays_ns,24.943
psr_top,period_ns,0.943
psr_top,power_mw,54.7501
psr_top,setup_slack_ns,0.0109
psr_top,synth_cells,10081
psr_top,timed_endpoints,14366
psr_top,top_own_power_mw,7.92173
psr_top,wire_length_um,260220
psr_top_eco,bench_frame_cycles,8120
psr_top_eco,cell_area_um2,2166.94
psr_top_eco,core_area_um2,78550
psr_top_eco,die_area_um2,79840.1
psr_top_eco,excepted_endpoints,834
psr_top_eco,exceptions,18
psr_top_eco,hold_slack_ns,0.00516
psr_top_eco,max_delays_ns,24.943
psr_top_eco,period_ns,0.943
psr_top_eco,power_mw,54.7164
psr_top_eco,setup_slack_ns,0.013028
psr_top_eco,synth_cells,10069
psr_top_eco,timed_endpoints,14412
psr_top_eco,top_own_power_mw,7.93584
psr_top_eco,wire_length_um,263096
