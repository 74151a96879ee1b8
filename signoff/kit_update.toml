# Updated kit of the late kit update, for both levels' ECO configurations
# The update removes five cells from every corner's Liberty and raises Metal1 to Metal5 capacitance
# by 12% in the technology LEF and the extraction rules. The SRAMs' views are unchanged, and at the
# top the partitions enter as the views that their own ECO wrote under the updated kit.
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
