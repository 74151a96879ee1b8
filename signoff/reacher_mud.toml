include = ["signoff/reacher_mud.limits.toml", "signoff/reacher_mud.common.toml"]

# Release 1.2's power goal: the top with its four partitions, typical corner, sustained workload, 10% below release 1.1.1
[[goal]]
figure = "power_mw"
max = 157

[vars]
part = "build/mud_part"
part_report = "build/signoff/mud_part/report.json"
top = "build/reacher_mud"
