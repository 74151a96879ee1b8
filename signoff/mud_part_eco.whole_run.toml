include = ["signoff/mud_part.limits.toml", "signoff/mud_part.ports.toml", "signoff/mud_part.common.toml", "signoff/kit_update.toml"]

# The ECO's power over the whole workload run, for the record beside the window figure. Run with
# --only power.
[vars]
part = "build/eco/mud_part"
kit = "build/kit"

