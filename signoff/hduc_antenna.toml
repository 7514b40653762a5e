include = "signoff/hduc_antenna.limits.toml"
design = "designs/hduc_antenna.json"

[files]
synth = "build/hduc_antenna/synth.v"
def = "build/hduc_antenna/final.def"
gds = "build/hduc_antenna/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hduc_antenna.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hduc_antenna.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and the RTL ties scan_out low"
