# Partition sign-off settings shared by the frozen design and the ECO; $part names the build

design = "designs/mud_part.json"

[files]
synth = "$part/synth.v"
def = "$part/final.def"
gds = "$part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The partition is tested where it stands, so the top's memories are in its bench
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/mud_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mud_part.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mud_part.capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"
