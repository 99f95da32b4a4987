# IHP SG13G2 files, from the installed kit and flow platform

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# Corners by cell library; the memories' fast view is characterized at -55 C
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corner {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

set site_name CoreSite
set site_width 0.48
set row_height 3.78

# Flops and their scan twin
set plain_flop sg13g2_dfrbp_1
set scan_flop sg13g2_sdfrbp_1

# Cells that placement and repair must not pick
set dont_use_cells {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
    sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}
