name,figure,value
mud_part,bench_block_cycles,1817
mud_part,bench_frame_margin_cycles,836
mud_part,bench_power_from_ns,68199
mud_part,bench_power_to_ns,213476
mud_part,cell_area_um2,502066
mud_part,core_area_um2,1.51305e+06
mud_part,die_area_um2,1.52906e+06
mud_part,excepted_endpoints,0
mud_part,exceptions,6
mud_part,hold_slack_ns,0.113134
mud_part,period_ns,8.68
mud_part,power_mw,27.2592
mud_part,setup_slack_ns,0.454397
mud_part,synth_cells,30582
mud_part,timed_endpoints,19670
mud_part,wire_length_um,1.98124e+06
mud_part_eco,bench_block_cycles,1817
mud_part_eco,bench_frame_margin_cycles,836
mud_part_eco,bench_power_from_ns,68199
mud_part_eco,bench_power_to_ns,213476
mud_part_eco,cell_area_um2,514872
mud_part_eco,core_area_um2,1.51305e+06
mud_part_eco,die_area_um2,1.52906e+06
mud_part_eco,excepted_endpoints,0
mud_part_eco,exceptions,6
mud_part_eco,hold_slack_ns,0.10345
mud_part_eco,period_ns,8.68
mud_part_eco,power_mw,28.0079
mud_part_eco,setup_slack_ns,0.305825
mud_part_eco,synth_cells,30582
mud_part_eco,timed_endpoints,19670
mud_part_eco,wire_length_um,1.99524e+06
reacher_mud,bench_block_cycles,1817
reacher_mud,bench_frame_margin_cycles,836
reacher_mud,bench_power_from_ns,68199
reacher_mud,bench_power_to_ns,213476
reacher_mud,cell_area_um2,698504
reacher_mud,core_area_um2,1.42685e+06
reacher_mud,die_area_um2,8.22557e+06
reacher_mud,excepted_endpoints,1734
reacher_mud,exceptions,14
reacher_mud,hold_slack_ns,0.082478
reacher_mud,max_delays_ns,18.68
reacher_mud,period_ns,8.68
reacher_mud,power_mw,130.817
reacher_mud,setup_slack_ns,0.400026
reacher_mud,synth_cells,32557
reacher_mud,timed_endpoints,37231
reacher_mud,wire_length_um,3.25141e+06
reacher_mud_eco,bench_block_cycles,1817
reacher_mud_eco,bench_frame_margin_cycles,836
reacher_mud_eco,bench_power_from_ns,68199
reacher_mud_eco,bench_power_to_ns,213476
reacher_mud_eco,cell_area_um2,716062
reacher_mud_eco,core_area_um2,1.42685e+06
reacher_mud_eco,die_area_um2,8.22557e+06
reacher_mud_eco,excepted_endpoints,1734
reacher_mud_eco,exceptions,14
reacher_mud_eco,hold_slack_ns,0.083179
reacher_mud_eco,max_delays_ns,18.68
reacher_mud_eco,period_ns,8.68
reacher_mud_eco,power_mw,134.336
reacher_mud_eco,setup_slack_ns,0.538201
reacher_mud_eco,synth_cells,32557
reacher_mud_eco,timed_endpoints,37231
reacher_mud_eco,wire_length_um,3.27267e+06
