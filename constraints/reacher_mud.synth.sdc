# Synthesis constraints of reacher_mud: the functional mode, with the reset and test pins timed

source [file join [file dirname [info script]] reacher_mud.func.sdc]

# Clock gates are inferred only for enables whose registers' resets and test inputs are timed, so
# synthesis times both resets and test_mode as inputs of clk. Layout and sign-off keep the
# functional mode above.
unset_case_analysis [get_ports test_mode]
set_input_delay -clock clk -max 1.0 [get_ports {rst_n s_axi_aresetn test_mode}]
set_input_delay -clock clk -min 0.1 [get_ports {rst_n s_axi_aresetn test_mode}]
