# Antenna repair on the global routes
# Diodes go in with 30% of each ratio in hand, because detailed routes come out longer than
# their guides and every later repair costs another detailed route.
repair_antennas -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
