# Timing repair on the detailed routes, with laypnr's own command
# The extraction takes the resistance of wires and vias from the technology LEF, as sign-off
# does, since the rules' own via resistance is far lower. Sign-off still read these layouts
# 0.2 to 0.23 ns slower than this extraction (12% more wire capacitance at the slow corner, and
# its own timer), which the setup margin covers on top of the 0.26 ns kept for the ECO.
# The limits keep the flow's margins, since sign-off extracts more wire capacitance.
repair_routed_timing -setup_margin $::env(ROUTED_SETUP_MARGIN) -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(RCX_RULES) -lef_res] \
    -design_args [list -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)]
