# mud_part, functional mode, still counting its budgets through the sign-off helper

create_clock -name clk -period 8.68 [get_ports clk]
set_propagated_clock [all_clocks]

# Samples
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5.208 [get_ports {smp_valid smp_block}]
