# Carrier group layout settings

set design_top carrier_group
set modes {func shift}
set func_sdc {constraints/carrier_group_func.sdc constraints/carrier_group.sdc}
set shift_sdc {constraints/carrier_group_shift.sdc constraints/carrier_group.sdc}
set capture_sdc {constraints/carrier_group_capture.sdc constraints/carrier_group.sdc constraints/carrier_group_capture_scan.sdc}
set macro_cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_cells {}

# Floorplan: the core holds cells and macros at 54%, counted with the scan
# flops that replace the plain ones. Its height is solved from the top's
# column and regions so that the top keeps its aspect ratio as the cell area
# moves, and the width follows from the area.
set floorplan_style area
set utilization 0.54
set utilization_tolerance 0.02
set top_settings flow/sfb_top.tcl
set die_area_max 1265000

# One row of margin holds the pins; the top's channels give the routes room
set core_margin 3.78

# Pins, by edge and in order along the edge; west runs north to south
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pins_west {
    clk_core clk_mod rst_core_n rst_mod_n test_mode scan_en group_id*
    wr_valid wr_slot* wr_data* wr_full*
    frame_sync start_* busy*
    cfg_valid cfg_addr* cfg_data*
}
set pins_east {sub_valid sub_i* sub_q*}
set pins_north {scan_in*}
set pins_south {scan_out*}

# Share of the free stretch of each edge that the pins use
set pin_window_west {0.0 1.0}
set pin_window_east {0.3 0.7}
set pin_window_north {0.1 0.9}
set pin_window_south {0.1 0.9}

# Macros: the symbol buffer in the north-west corner with its pins facing
# south, the coefficient memory mirrored in the south-west corner with its
# pins facing north, and the resampler in the band between the pin edges
set macro_places {
    RM_IHPSG13_2P_256x32_c2_bm_bist north_west R0
    RM_IHPSG13_1P_256x64_c2_bm_bist south_west MX
}
set macro_halo 10.0

# Power grid: Metal1 rails, TopMetal1 straps north-south that are the
# group's supply pins, Metal5 straps east-west over the macros' Metal4 pins
set grid_style group
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 20.0
set metal5_offset 5.0
set metal5_core_width 2.0
set metal5_core_pitch 75.6
set metal5_core_first 5
set topmetal1_width 3.0
set topmetal1_pitch 50.4
set topmetal1_offset 12.0

# Scan: eight segments, each from its north pin to its south pin through a
# stripe of the core, in bands of 20 um. Each starts on clk_core, which
# times its scan input in both modes.
set scan_segments 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set enable_ports {scan_en test_mode}
set reset_tree_drivers {u_core_reset.u_bypass u_mod_reset.u_bypass}
set scan_port_clock clk_core
set scan_band 20.0
set synchronizer_first_stage {*.u_stage1}

# Placement
set routing_layers Metal1-Metal5
set routing_adjustment 0.3
set place_density 0.64
set place_seed 1
set timing_driven 1

# Clock trees: leaves of 8 for the kit's fanout limit, and the two trees
# brought to one mean arrival, within 50 ps, for shift
set cts_cluster_size 8
set cts_buffer_distance 160.0
set cts_max_skew 0.3
set balanced_clocks {clk_core clk_mod}
set balance_tolerance 0.05

# Timing repair, at the slow and fast corners in both modes
set setup_margin 0.05
set hold_margin 0.1

# The top's trunk may deliver the clk_core and clk_mod pins of any instance
# this far apart. Hold repair carries it on the paths between the two pins,
# which only shift times, and the top's clock check holds the trunk to it.
# The trunks land within 50 ps of each other on their estimate and have
# come out up to 86 ps further apart once routed.
set clock_pin_budget 0.15

# Routing: global capacity cut most on the crowded lower layers, and
# antenna ratios kept 10% under the rule
set route_adjustments {Metal1 0.5 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set antenna_rounds 3
