include = ["signoff/mud_part.limits.toml", "signoff/mud_part.ports.toml", "signoff/mud_part.common.toml", "signoff/kit_update.toml"]

[vars]
part = "build/eco/mud_part"
kit = "build/kit"

# Frozen design
# The ECO swaps the banned cells and repairs timing on the signed-off routed partition. Its logic,
# pins, outline and the grid-only TopMetal1 layer stay as they were.
[frozen]
start = "$part/frozen.def"
keep = ["logic", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "late kit update by ECO on the frozen partition"

# Power over the sustained workload window that the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
