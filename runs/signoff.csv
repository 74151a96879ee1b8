name,figure,value
mud_part,bench_block_cycles,1817
mud_part,bench_frame_margin_cycles,836
mud_part,bench_power_from_ns,68199
mud_part,bench_power_to_ns,213476
mud_part,cell_area_um2,496654
mud_part,core_area_um2,1.50581e+06
mud_part,die_area_um2,1.52181e+06
mud_part,excepted_endpoints,0
mud_part,exceptions,6
mud_part,hold_slack_ns,0.110624
mud_part,period_ns,8.68
mud_part,power_mw,39.1071
mud_part,setup_slack_ns,0.62346
mud_part,synth_cells,29784
mud_part,timed_endpoints,20171
mud_part,wire_length_um,1.95129e+06
mud_part_eco,bench_block_cycles,1817
mud_part_eco,bench_frame_margin_cycles,836
mud_part_eco,bench_power_from_ns,68199
mud_part_eco,bench_power_to_ns,213476
mud_part_eco,cell_area_um2,510349
mud_part_eco,core_area_um2,1.50581e+06
mud_part_eco,die_area_um2,1.52181e+06
mud_part_eco,excepted_endpoints,0
mud_part_eco,exceptions,6
mud_part_eco,hold_slack_ns,0.097512
mud_part_eco,period_ns,8.68
mud_part_eco,power_mw,40.3174
mud_part_eco,setup_slack_ns,0.391315
mud_part_eco,synth_cells,29784
mud_part_eco,timed_endpoints,20171
mud_part_eco,wire_length_um,1.9683e+06
reacher_mud,bench_block_cycles,1817
reacher_mud,bench_frame_margin_cycles,836
reacher_mud,bench_power_from_ns,68199
reacher_mud,bench_power_to_ns,213476
reacher_mud,cell_area_um2,698656
reacher_mud,core_area_um2,1.42139e+06
reacher_mud,die_area_um2,8.16436e+06
reacher_mud,excepted_endpoints,1736
reacher_mud,exceptions,14
reacher_mud,hold_slack_ns,0.093637
reacher_mud,max_delays_ns,18.68
reacher_mud,period_ns,8.68
reacher_mud,power_mw,179.619
reacher_mud,setup_slack_ns,0.371755
reacher_mud,synth_cells,32660
reacher_mud,timed_endpoints,37282
reacher_mud,wire_length_um,3.20195e+06
reacher_mud_eco,bench_block_cycles,1817
reacher_mud_eco,bench_frame_margin_cycles,836
reacher_mud_eco,bench_power_from_ns,68199
reacher_mud_eco,bench_power_to_ns,213476
reacher_mud_eco,cell_area_um2,718003
reacher_mud_eco,core_area_um2,1.42139e+06
reacher_mud_eco,die_area_um2,8.16436e+06
reacher_mud_eco,excepted_endpoints,1736
reacher_mud_eco,exceptions,14
reacher_mud_eco,hold_slack_ns,0.101084
reacher_mud_eco,max_delays_ns,18.68
reacher_mud_eco,period_ns,8.68
reacher_mud_eco,power_mw,185.034
reacher_mud_eco,setup_slack_ns,0.526012
reacher_mud_eco,synth_cells,32660
reacher_mud_eco,timed_endpoints,37282
reacher_mud_eco,wire_length_um,3.21664e+06
