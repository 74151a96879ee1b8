include = ["signoff/reacher_mud.limits.toml", "signoff/reacher_mud.common.toml", "signoff/kit_update.toml"]

# The ECO's power over the whole workload run, for the record beside the window figure. Run with
# --only power.
[vars]
part = "build/eco/mud_part"
part_report = "build/signoff/mud_part_eco.whole_run/report.json"
top = "build/eco/reacher_mud"
kit = "build/kit"

