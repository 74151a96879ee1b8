# mud_part, scan shift mode

# Tester clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# test_mode is high in both scan modes.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high in shift mode, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.4 [get_ports {scan_out[*]}]

# Data transition
# Every net is held to 1.263 ns, the last index of the slow Liberty's delay tables, because the
# tables step from there straight to the library's own limit of 2.507 ns, and a slower edge would
# be timed over their coarsest span.
set_max_transition 1.263 [current_design]

# Tester budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set test_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 10.0 $test_inputs
set_input_delay {*}$outside -min 0.1 $test_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
