include = "signoff/lazarette_jd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/lazarette_jd.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lazarette_jd_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lazarette_jd_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lazarette_jd_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

[decks]
extra_rules = false
