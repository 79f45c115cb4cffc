name,figure,value
rcal,absorb_lane_cycles,43032
rcal,bench_absorb_cycles,14344
rcal,bench_block_period_cycles,18673
rcal,bench_cycles,160564
rcal,bench_lanes,3
rcal,bench_workload_blocks,8
rcal,bench_workload_cycles,157860
rcal,cell_area_um2,8684.42
rcal,core_area_um2,23718.8
rcal,die_area_um2,24402.5
rcal,excepted_endpoints,8646
rcal,exceptions,10
rcal,hold_slack_ns,0.007424
rcal,max_delays_ns,12.5
rcal,period_ns,1.01725
rcal,power_mw,51.0148
rcal,setup_slack_ns,0.02161
rcal,synth_cells,62550
rcal,timed_endpoints,29679
rcal,wire_length_um,290459
