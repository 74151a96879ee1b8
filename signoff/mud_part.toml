include = ["signoff/mud_part.limits.toml", "signoff/mud_part.ports.toml"]
design = "designs/mud_part.json"

[files]
synth = "build/mud_part/synth.v"
def = "build/mud_part/final.def"
gds = "build/mud_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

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
