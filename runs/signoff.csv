name,figure,value
rcal,absorb_lane_cycles,43032
rcal,bench_absorb_cycles,14344
rcal,bench_block_period_cycles,18673
rcal,bench_cycles,160564
rcal,bench_lanes,3
rcal,bench_workload_blocks,8
rcal,bench_workload_cycles,157860
rcal,cell_area_um2,11566.2
rcal,core_area_um2,28248.9
rcal,die_area_um2,28994.7
rcal,excepted_endpoints,11564
rcal,exceptions,10
rcal,hold_slack_ns,0.008094
rcal,max_delays_ns,2.5
rcal,period_ns,1.01725
rcal,power_mw,53.3052
rcal,setup_slack_ns,0.023192
rcal,synth_cells,82401
rcal,timed_endpoints,33876
rcal,wire_length_um,383516
