# Synthesis constraints of mud_part: the functional mode, with the reset and test pins timed

source [file join [file dirname [info script]] mud_part.func.sdc]

# Clock gates are inferred only for enables whose registers' resets and test inputs are timed, so
# synthesis times the reset and test_mode as inputs of clk, as at the top. Their budget is the
# functional mode's. Layout and sign-off keep the functional mode above.
unset_case_analysis [get_ports test_mode]
