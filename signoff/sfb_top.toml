# Stilt-SFB top level: sign-off configuration
include = "signoff/sfb_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/sfb_top/synth.v"
def = "build/sfb_top/final.def"
gds = "build/sfb_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sfb_top_func.sdc", "constraints/sfb_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sfb_top_shift.sdc", "constraints/sfb_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "carrier_group"
lef = "build/carrier_group/carrier_group.lef"
gds = "build/carrier_group/final.gds"
lib = { slow = "build/carrier_group/carrier_group_slow_1p08V_125C.lib", typical = "build/carrier_group/carrier_group_typ_1p20V_25C.lib", fast = "build/carrier_group/carrier_group_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"
