include = ["signoff/mud_part.limits.toml", "signoff/mud_part.ports.toml", "signoff/mud_part.common.toml"]

# The same level's power over the whole workload run, lead-in and tail included, for the record
# beside the window figure. Run with --only power.
[vars]
part = "build/mud_part"

