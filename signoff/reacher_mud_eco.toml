include = ["signoff/reacher_mud.limits.toml", "signoff/reacher_mud.common.toml", "signoff/kit_update.toml"]

[vars]
part = "build/eco/mud_part"
part_report = "build/signoff/mud_part_eco/report.json"
top = "build/eco/reacher_mud"
kit = "build/kit"

# Frozen design
# The ECO swaps the banned cells and repairs timing on the signed-off routed top. Its logic, pins,
# outline, partitions, SRAMs and the supply-only TopMetal2 layer stay as they were.
[frozen]
start = "$top/frozen.def"
keep = ["logic", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]
reason = "late kit update by ECO on the frozen top"

# Power over the sustained workload window that the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
