include = ["signoff/mud_part.limits.toml", "signoff/mud_part.ports.toml", "signoff/mud_part.common.toml"]

[vars]
part = "build/eco/mud_part"
kit = "build/kit"

# Updated kit
# The late kit update removes five cells from every corner's Liberty and raises Metal1 to Metal5
# capacitance by 12% in the technology LEF and the extraction rules. The SRAMs' views are unchanged.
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
# The ECO swaps the banned cells and repairs timing on the signed-off routed partition. Its logic,
# pins, outline and the grid-only TopMetal1 layer stay as they were.
[frozen]
start = "$part/frozen.def"
keep = ["logic", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "late kit update by ECO on the frozen partition"
