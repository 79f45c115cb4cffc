name,figure,value
rcal,absorb_lane_cycles,43032
rcal,bench_absorb_cycles,14344
rcal,bench_block_period_cycles,18673
rcal,bench_cycles,160564
rcal,bench_lanes,3
rcal,bench_workload_blocks,8
rcal,bench_workload_cycles,157860
rcal,cell_area_um2,8666.16
rcal,core_area_um2,23661.2
rcal,die_area_um2,24344.1
rcal,excepted_endpoints,7770
rcal,exceptions,10
rcal,hold_slack_ns,0.001522
rcal,max_delays_ns,2.5
rcal,period_ns,1.01725
rcal,power_mw,51.0931
rcal,setup_slack_ns,0.026673
rcal,synth_cells,62292
rcal,timed_endpoints,22654
rcal,wire_length_um,290140
