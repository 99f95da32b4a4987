# IHP SG13G2 files, from the installed kit and flow platform

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

# Corners by cell library, and those that repair times at once; the
# memories' fast view is characterized at -55 C
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set repair_corners {slow_1p08V_125C fast_1p32V_m40C}
set sram_corner {
    slow_1p08V_125C slow_1p08V_125C
    typ_1p20V_25C typ_1p20V_25C
    fast_1p32V_m40C fast_1p32V_m55C
}

set site_name CoreSite
set site_width 0.48
set row_height 3.78

# Flops and their scan twin, and the cells that scan stitching adds
set plain_flop sg13g2_dfrbp_1
set scan_flop sg13g2_sdfrbp_1
set lockup_cell sg13g2_dllrq_1
set tie_high_cell sg13g2_tiehi
set scan_out_gate sg13g2_and2_1
set port_buffer_cell sg13g2_buf_2

# Test enable and reset trees: leaves of at most the fanout limit within
# 200 um (width and height together), and a repeater every 500 um of wire
set enable_fanout 8
set enable_leaf_span 200.0
set enable_repeat 500.0
set enable_leaf_cell sg13g2_buf_2
set enable_cell sg13g2_buf_8

# Cells that pad a clock tree's root: a driver for the tree, a delay cell of
# about 0.55 ns at the slow corner and a buffer of about 0.1 ns
set balance_driver_cell sg13g2_buf_8
set balance_coarse_cell sg13g2_dlygate4sd3_1
set balance_coarse_step 0.6
set balance_fine_cell sg13g2_buf_2

# Cells that placement and repair must not pick
set dont_use_cells {
    sg13g2_dfrbp_2 sg13g2_dfrbpq_* sg13g2_sdfrbpq_* sg13g2_sdfrbp_2 sg13g2_sdfbbp_1
    sg13g2_dlh* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp
}

# Fill without decap cells, which break the Metal1 spacing rule M1.b beside
# some neighbours, and the antenna diode
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_cell sg13g2_antennanp
