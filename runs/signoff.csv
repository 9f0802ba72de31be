name,figure,value
psr_hash,bench_frame_cycles,8120
psr_hash,cell_area_um2,2390.9
psr_hash,core_area_um2,7962.31
psr_hash,die_area_um2,8441.47
psr_hash,excepted_endpoints,0
psr_hash,exceptions,4
psr_hash,hold_slack_ns,0.010314
psr_hash,period_ns,0.943
psr_hash,power_mw,14.6053
psr_hash,setup_slack_ns,0.030017
psr_hash,synth_cells,15269
psr_hash,timed_endpoints,9788
psr_hash,wire_length_um,140502
