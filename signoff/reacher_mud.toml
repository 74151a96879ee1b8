include = ["signoff/reacher_mud.limits.toml", "signoff/reacher_mud.common.toml"]

[vars]
part = "build/mud_part"
part_report = "build/signoff/mud_part/report.json"
top = "build/reacher_mud"
