include = ["signoff/reacher_mud.limits.toml", "signoff/reacher_mud.common.toml"]

# The same level's power over the whole workload run, lead-in and tail included, for the record
# beside the window figure. Run with --only power.
[vars]
part = "build/mud_part"
part_report = "build/signoff/mud_part.whole_run/report.json"
top = "build/reacher_mud"
