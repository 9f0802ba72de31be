name,figure,value
psr_hash,bench_frame_cycles,8120
psr_hash,cell_area_um2,2391.51
psr_hash,core_area_um2,7962.31
psr_hash,die_area_um2,8441.47
psr_hash,excepted_endpoints,0
psr_hash,exceptions,4
psr_hash,hold_slack_ns,0.010295
psr_hash,period_ns,0.943
psr_hash,power_mw,14.6057
psr_hash,setup_slack_ns,0.032047
psr_hash,synth_cells,15269
psr_hash,timed_endpoints,9788
psr_hash,wire_length_um,140550
psr_lane,bench_frame_cycles,8120
psr_lane,cell_area_um2,3384.22
psr_lane,core_area_um2,12093.7
psr_lane,die_area_um2,12624.2
psr_lane,excepted_endpoints,0
psr_lane,exceptions,4
psr_lane,hold_slack_ns,0.007789
psr_lane,period_ns,0.943
psr_lane,power_mw,22.4813
psr_lane,setup_slack_ns,0.012688
psr_lane,synth_cells,19194
psr_lane,timed_endpoints,19946
psr_lane,wire_length_um,169493
