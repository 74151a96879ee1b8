name,figure,value
mud_part,bench_block_cycles,1817
mud_part,bench_frame_margin_cycles,836
mud_part,bench_power_from_ns,68199
mud_part,bench_power_to_ns,213476
mud_part,cell_area_um2,493303
mud_part,core_area_um2,1.50581e+06
mud_part,die_area_um2,1.52181e+06
mud_part,excepted_endpoints,0
mud_part,exceptions,6
mud_part,hold_slack_ns,0.114764
mud_part,period_ns,8.68
mud_part,power_mw,38.7407
mud_part,setup_slack_ns,0.428466
mud_part,synth_cells,29911
mud_part,timed_endpoints,20171
mud_part,wire_length_um,1.96269e+06
mud_part_eco,bench_block_cycles,1817
mud_part_eco,bench_frame_margin_cycles,836
mud_part_eco,bench_power_from_ns,68199
mud_part_eco,bench_power_to_ns,213476
mud_part_eco,cell_area_um2,505621
mud_part_eco,core_area_um2,1.50581e+06
mud_part_eco,die_area_um2,1.52181e+06
mud_part_eco,excepted_endpoints,0
mud_part_eco,exceptions,6
mud_part_eco,hold_slack_ns,0.092879
mud_part_eco,period_ns,8.68
mud_part_eco,power_mw,39.8869
mud_part_eco,setup_slack_ns,0.278106
mud_part_eco,synth_cells,29911
mud_part_eco,timed_endpoints,20171
mud_part_eco,wire_length_um,1.97753e+06
reacher_mud,bench_block_cycles,1817
reacher_mud,bench_frame_margin_cycles,836
reacher_mud,bench_power_from_ns,68199
reacher_mud,bench_power_to_ns,213476
reacher_mud,cell_area_um2,697764
reacher_mud,core_area_um2,1.42139e+06
reacher_mud,die_area_um2,8.16436e+06
reacher_mud,excepted_endpoints,1734
reacher_mud,exceptions,14
reacher_mud,hold_slack_ns,0.078188
reacher_mud,max_delays_ns,18.68
reacher_mud,period_ns,8.68
reacher_mud,power_mw,178.744
reacher_mud,setup_slack_ns,0.516843
reacher_mud,synth_cells,32660
reacher_mud,timed_endpoints,37276
reacher_mud,wire_length_um,3.23519e+06
reacher_mud_eco,bench_block_cycles,1817
reacher_mud_eco,bench_frame_margin_cycles,836
reacher_mud_eco,bench_power_from_ns,68199
reacher_mud_eco,bench_power_to_ns,213476
reacher_mud_eco,cell_area_um2,720057
reacher_mud_eco,core_area_um2,1.42139e+06
reacher_mud_eco,die_area_um2,8.16436e+06
reacher_mud_eco,excepted_endpoints,1734
reacher_mud_eco,exceptions,14
reacher_mud_eco,hold_slack_ns,0.075888
reacher_mud_eco,max_delays_ns,18.68
reacher_mud_eco,period_ns,8.68
reacher_mud_eco,power_mw,183.929
reacher_mud_eco,setup_slack_ns,0.571435
reacher_mud_eco,synth_cells,32660
reacher_mud_eco,timed_endpoints,37276
reacher_mud_eco,wire_length_um,3.25576e+06
