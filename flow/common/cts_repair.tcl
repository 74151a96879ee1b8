# Port budgets after the clock tree
# The port delays count from the mean clock arrival at the registers, which exists only once the
# tree is built, so the constraints are read again here and timing is repaired against them.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
estimate_parasitics -placement
report_clock_skew
repair_timing_helper
detailed_placement
global_connect
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
