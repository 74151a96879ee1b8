# reacher_mud, functional mode

# Core clock
create_clock -name clk -period 8.68 [get_ports clk]

# Register clock
# clk_reg is clk passed by the divider's clock gate in every second cycle, so it rises on edges 1
# and 5 of clk and falls on edge 2. It is created on the gate's output, not on the divider
# register. The gate is an integrated cell whose enable has no arc to its output, so the clock's
# latency is traced through the gate's clock arc alone and never through the divider.
set register_gate [get_cells -filter "ref_name == sg13g2_slgcp_1" *u_clkrst*]
create_generated_clock -name clk_reg -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $register_gate -filter "direction == output"]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Functional mode holds test_mode low, so the register clock gate divides and the resets come
# through their synchronizers.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional mode, so every scan flop takes its D input. The layout flow sets
# SCAN_EN_FREE to leave it unset there, so that hold repair also covers the shift paths.
set scan_en_free [expr {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)}]
if {!$scan_en_free} {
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

# Data transition
# Every net is held to 1.263 ns, the last index of the slow Liberty's delay tables, because the
# tables step from there straight to the library's own limit of 2.507 ns, and a slower edge would
# be timed over their coarsest span.
set_max_transition 1.263 [current_design]

# Port budgets
# Each budget counts from the mean clock arrival at the registers of its clock.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival clk_reg]

# Sub-band streams
set subband_inputs [get_ports {sb*}]
set_input_delay {*}$core -max 3.9 $subband_inputs
set_input_delay {*}$core -min 0.1 $subband_inputs

# Channel estimates
set estimate_inputs [get_ports {ce_data[*] ce_last ce_valid}]
set_input_delay {*}$core -max 3.5 $estimate_inputs
set_input_delay {*}$core -min 0.1 $estimate_inputs
set_output_delay {*}$core -max 3.5 [get_ports ce_ready]
set_output_delay {*}$core -min 0.0 [get_ports ce_ready]

# Soft symbols
set symbol_outputs [get_ports {so_data[*] so_band[*] so_last so_valid}]
set_output_delay {*}$core -max 4.3 $symbol_outputs
set_output_delay {*}$core -min 0.0 $symbol_outputs
set_input_delay {*}$core -max 4.3 [get_ports so_ready]
set_input_delay {*}$core -min 0.1 [get_ports so_ready]

# AXI4-Lite on clk_reg, s_axi_phase included
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid
    s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_input_delay {*}$register -max 6.1 $axi_inputs
set_input_delay {*}$register -min 0.1 $axi_inputs
set_output_delay {*}$register -max 6.1 $axi_outputs
set_output_delay {*}$register -min 0.0 $axi_outputs

# Resets
set reset_inputs [get_ports {rst_n s_axi_aresetn}]
set reset_stages [get_pins {u_clkrst.u_core_reset.u_sync.stage1*/D
    u_clkrst.u_reg_reset.u_sync.stage1*/D}]
# Both reset pins are asynchronous to clk, and in this mode each reaches only the first stage of
# its synchronizer. Their paths to those stages are bounded to one core period without clock
# latency, with no hold check. Naming the stages lets timing catch a reset that reaches any other
# register.
set_max_delay -ignore_clock_latency 8.68 -from $reset_inputs -to $reset_stages
set_false_path -hold -from $reset_inputs -to $reset_stages

# Scan ports
# The scan ports keep the tester's budget of the test modes. Functional mode never shifts, so
# nothing outside drives scan_in or samples scan_out in it, and their paths are false here.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 10.0 $scan_inputs
set_input_delay {*}$core -min 0.1 $scan_inputs
set_output_delay {*}$core -max 10.0 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
if {$scan_en_free} {
    # With scan_en left free in the layout flow, its own paths are not functional either.
    set_input_delay {*}$core -max 10.0 [get_ports scan_en]
    set_input_delay {*}$core -min 0.1 [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}
