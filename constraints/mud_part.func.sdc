# mud_part, functional mode

# Core clock
set period 8.68
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Functional mode holds test_mode low.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional mode, so every scan flop takes its D input. The layout flow sets
# SCAN_EN_FREE to leave it unset there, so that hold repair also covers the shift paths.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# The scan outputs of a north partition cross the south one to the top's strip, and the top's
# extraction gives such a net up to 0.35 pF. Their budget is loose, so only this load makes repair
# size their port buffers for the 1.263 ns transition at the top's end of the wire.
set_load 0.4 [get_ports {scan_out[*]}]

# Data transition
# Every net is held to 1.263 ns, the last index of the slow Liberty's delay tables, because the
# tables step from there straight to the library's own limit of 2.507 ns, and a slower edge would
# be timed over their coarsest span.
set_max_transition 1.263 [current_design]

# Port budgets
# The top takes 60% of the period on every boundary path, so the partition keeps the other 40%.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $period}]

# Clock, reset and test
set control_inputs [get_ports {rst_n test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0.1 $control_inputs
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# Samples and burst start
set sample_inputs [get_ports {smp_i[*] smp_q[*] smp_valid smp_block burst_start}]
set_input_delay {*}$outside -max $budget $sample_inputs
set_input_delay {*}$outside -min 0.1 $sample_inputs

# Weight bus
set weight_inputs [get_ports {wgt_data[*] wgt_addr[*] wgt_valid}]
set_input_delay {*}$outside -max $budget $weight_inputs
set_input_delay {*}$outside -min 0.1 $weight_inputs
set_output_delay {*}$outside -max $budget [get_ports wgt_ready]
set_output_delay {*}$outside -min 0.0 [get_ports wgt_ready]

# Symbols
set symbol_outputs [get_ports {sym_data[*] sym_last sym_valid}]
set_output_delay {*}$outside -max $budget $symbol_outputs
set_output_delay {*}$outside -min 0.0 $symbol_outputs
set_input_delay {*}$outside -max $budget [get_ports sym_ready]
set_input_delay {*}$outside -min 0.1 [get_ports sym_ready]

# Register port
set register_inputs [get_ports {reg_addr[*] reg_wdata[*] reg_write}]
set_input_delay {*}$outside -max $budget $register_inputs
set_input_delay {*}$outside -min 0.1 $register_inputs
set_output_delay {*}$outside -max $budget [get_ports {reg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {reg_rdata[*]}]
