# reacher_mud, scan shift mode

# Test clock
# The register clock gate is held open in test mode, so every register runs on clk.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Shift mode holds test_mode and scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets inactive while it shifts. Capture mode times them.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports s_axi_aresetn]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Data transition
# Every net is held to 1.263 ns, the last index of the slow Liberty's delay tables, because the
# tables step from there straight to the library's own limit of 2.507 ns, and a slower edge would
# be timed over their coarsest span.
set_max_transition 1.263 [current_design]

# Port budgets
# Every port that is not held has the tester's budget, counted from the mean clock arrival.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set timed_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk test_mode scan_en rst_n s_axi_aresetn}} {
        lappend timed_inputs $port
    }
}
set_input_delay {*}$core -max 10.0 $timed_inputs
set_input_delay {*}$core -min 0.1 $timed_inputs
set_output_delay {*}$core -max 10.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
