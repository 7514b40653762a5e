include = "signoff/hduc_top.limits.toml"
design = "designs/hduc_top.json"

[files]
synth = "build/hduc_top/synth.v"
def = "build/hduc_top/final.def"
gds = "build/hduc_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hduc_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hduc_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "hduc_antenna"
lef = "build/hduc_antenna/abstract/hduc_antenna.lef"
lib = { slow = "build/hduc_antenna/abstract/hduc_antenna_slow.lib", typical = "build/hduc_antenna/abstract/hduc_antenna_typ.lib", fast = "build/hduc_antenna/abstract/hduc_antenna_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement, and the RTL ties scan_out low"
