include = ["signoff/mud_part.limits.toml", "signoff/mud_part.ports.toml", "signoff/mud_part.common.toml"]

# Release 1.2's power goal: a partition, typical corner, sustained workload, 4% below release 1.1.1
[[goal]]
figure = "power_mw"
max = 30.5

[vars]
part = "build/mud_part"
