include = ["signoff/reacher_mud.limits.toml", "signoff/reacher_mud.common.toml"]

# Release 1.3's power goal: the top with its four partitions at the typical corner over the sustained
# window, 5% below release 1.2's 197.60 mW over the same window (run release-6-window)
[[goal]]
figure = "power_mw"
max = 187.72

[vars]
part = "build/mud_part"
part_report = "build/signoff/mud_part/report.json"
top = "build/reacher_mud"

# Power over the sustained workload window that the bench prints
[power]
from_ns = "power_from_ns"
to_ns = "power_to_ns"
