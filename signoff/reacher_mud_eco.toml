include = ["signoff/reacher_mud.limits.toml", "signoff/reacher_mud.common.toml"]

[vars]
part = "build/eco/mud_part"
part_report = "build/signoff/mud_part_eco/report.json"
top = "build/eco/reacher_mud"
kit = "build/kit"

# Updated kit
# The late kit update removes five cells from every corner's Liberty and raises Metal1 to Metal5
# capacitance by 12% in the technology LEF and the extraction rules. The SRAMs' views are unchanged,
# and the partitions enter as the views that their own ECO wrote under the updated kit.
[[corner]]
name = "slow_1p08V_125C"
lib = "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "$kit/IHP_rcx_patterns.rules"

[platform]
lef = ["$kit/lef/sg13g2_tech.lef", "$kit/lef/sg13g2_stdcell.lef"]

# Frozen design
# The ECO swaps the banned cells and repairs timing on the signed-off routed top. Its logic, pins,
# outline, partitions, SRAMs and the supply-only TopMetal2 layer stay as they were.
[frozen]
start = "$top/frozen.def"
keep = ["logic", "pins", "pin_order", "outline"]
layers = ["TopMetal2", "TopVia2"]
reason = "late kit update by ECO on the frozen top"
