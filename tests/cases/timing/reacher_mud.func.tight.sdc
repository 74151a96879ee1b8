# Functional constraints with clock uncertainty far beyond the flat slack, so that flat timing fails
source constraints/reacher_mud.func.sdc
set_clock_uncertainty -setup 3.0 [all_clocks]
set_clock_uncertainty -hold 1.0 [all_clocks]
