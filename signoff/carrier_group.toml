# Carrier group partition: sign-off configuration
include = "signoff/carrier_group.limits.toml"
design = "designs/carrier_group.json"

[files]
synth = "build/carrier_group/synth.v"
def = "build/carrier_group/final.def"
gds = "build/carrier_group/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/carrier_group_func.sdc", "constraints/carrier_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_group_shift.sdc", "constraints/carrier_group.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"
