include = "signoff/reacher_mud.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/reacher_mud/synth.v"
def = "build/reacher_mud/final.def"
gds = "build/reacher_mud/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "mud_part"
lef = "build/mud_part/views/mud_part.lef"
gds = "build/mud_part/final.gds"
lib = { slow = "build/mud_part/views/mud_part_slow.lib", fast = "build/mud_part/views/mud_part_fast.lib", typical = "build/mud_part/views/mud_part_typ.lib" }
report = "build/signoff/mud_part/report.json"

[[mode]]
name = "func"
sdc = ["constraints/reacher_mud.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reacher_mud.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/reacher_mud.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"
