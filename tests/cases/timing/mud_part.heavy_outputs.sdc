# Functional constraints with 2 pF on every output, which the port drivers can only charge with edges slower than the delay tables' last step
source constraints/mud_part.func.sdc
set_load 2.0 [all_outputs]
