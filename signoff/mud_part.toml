include = ["signoff/mud_part.limits.toml", "signoff/mud_part.ports.toml", "signoff/mud_part.common.toml"]

[vars]
part = "build/mud_part"
