include = ["signoff/mud_part.limits.toml", "signoff/mud_part.ports.toml", "signoff/mud_part.common.toml"]

# Release 1.3's power goal: a partition at the typical corner over the sustained window, 6% below
# release 1.2's 43.71 mW over the same window (run release-6-window)
[[goal]]
figure = "power_mw"
max = 41.09

[vars]
part = "build/mud_part"

# Power over the sustained workload window that the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
