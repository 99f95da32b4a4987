# Stilt-SFB top layout settings

set design_top sfb_top
set modes {func shift}
set func_sdc {constraints/sfb_top_func.sdc constraints/sfb_top.sdc}
set shift_sdc {constraints/sfb_top_shift.sdc constraints/sfb_top.sdc}
set capture_sdc {constraints/sfb_top_capture.sdc constraints/sfb_top.sdc constraints/sfb_top_capture_scan.sdc}
set macro_cells {RM_IHPSG13_1P_256x48_c2_bm_bist}
set block_cells {carrier_group}

# Floorplan: the four groups stand in one column, u_group0 at the north end,
# with channels of at most 30 um between them and 30 um left at each end for
# the scan routes. The column sets the height. The plan memory stands turned
# along the west edge at mid-height, with the scheduler's logic between it
# and the column; the second stage fills the east region along the groups'
# sub-band pins. The region widths are derived in the implementation notes.
# The die is to be 1.6 times as tall as wide, and the group's floorplan reads
# these settings to choose its outline for that.
set floorplan_style column
set die_aspect 1.6
set die_aspect_tolerance 0.05
set die_area_max 7574000
set group_instances {u_group0 u_group1 u_group2 u_group3}
set column_channel 26.46
set column_end 30.24
set west_width 300.0
set east_width 300.0
set core_margin 4.8

# Pins, by edge and in order along the edge; west and east run north to south
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pins_west {
    clk_core clk_mod clk_ncr scan_clk rst_core_n rst_mod_n rst_ncr_n
    test_mode scan_en scan_in*
    in_valid in_type in_tag* in_data* in_ready
}
set pins_east {out_valid out_i* out_q* scan_out*}
set pins_north {}
set pins_south {}
set pin_window_west {0.5 1.0}
set pin_window_east {0.4 0.6}
set pin_window_north {0.0 1.0}
set pin_window_south {0.0 1.0}

# Macros: the plan memory turned R90 against the west edge of the core, its
# pins facing east to the scheduler, centred at mid-height. Its Metal4
# supply pins then run east-west and take via stacks from the TopMetal1
# straps that cross them.
set plan_memory_orientation R90
set plan_memory_offset 0.0
set plan_memory_supply TopMetal1
set macro_halo 10.0

# Power grid: Metal1 rails, TopMetal1 straps north-south over the cell
# areas, TopMetal2 straps east-west over everything. TopMetal2 joins the
# groups' TopMetal1 pins, and the plan memory's Metal4 pins take via stacks
# from the straps named above, since the top has no Metal5 power.
set grid_style top
set rail_width 0.44
set topmetal1_width 3.0
set topmetal1_pitch 50.4
set topmetal1_offset 12.0
set topmetal2_width 4.0
set topmetal2_pitch 40.0
set topmetal2_offset 10.0

# Scan: eight chains from the west pins to the east pins. Chain k takes a
# band of the west flops, segment k of each group from north to south, and
# a band of the east flops; it starts and ends on clk_core. Within a band
# the domains follow in a fixed order, so the links between domains are
# always the same three kinds.
set scan_chains 8
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set enable_ports {scan_en test_mode}
set reset_tree_drivers {u_clock_reset.u_sync_core.u_bypass u_clock_reset.u_sync_mod.u_bypass u_clock_reset.u_sync_ncr.u_bypass}
set scan_port_clock clk_core
set scan_domains {clk_core clk_mod clk_ncr}
set scan_band 20.0
set synchronizer_first_stage {*.u_stage1}

# Placement
set routing_layers Metal1-Metal5
set routing_adjustment 0.3
set place_density 0.70
set place_seed 1
set timing_driven 1
set bank_width 60.0
set port_register_width 60.0

# Clock trees: our own trunks run from beside each mux along the west side
# of the column to the group clock pins, and through the middle channel to
# a buffer that takes the east registers. The tool builds the trees of the
# top's registers behind them, with leaves of 8 for the kit's fanout limit.
# Every tree is then padded at its root to the latest arrival, the group
# registers' own insertion counted, within 50 ps.
set cts_cluster_size 8
set cts_max_skew 0.3
set scan_clock_port scan_clk
set trunk_clocks {clk_core clk_mod}
set balanced_clocks {clk_core clk_mod clk_ncr}
set trunk_cell sg13g2_buf_16
set trunk_leaf_cell sg13g2_buf_8
set trunk_lane_offset 15.0
set trunk_lane_pitch 8.0
set trunk_span 600.0
set balance_tolerance 0.05

# Timing repair, at the slow and fast corners in both modes
set setup_margin 0.05
set hold_margin 0.1

# Hold on the routed wires, by kind of path. A kind's margin is the most
# that the layout's hold slack exceeded sign-off's on release 1.0 at its
# endpoints near the margin (layout slack under 0.25 ns), or at all of them
# where fewer than 30 were near, rounded up to 5 ps. The repair keeps the
# shared margin, which is all that the other kinds need: the top's scan
# links (50 ps), its other register endpoints (45 ps), the plan memory pins
# (30 ps) and the output and scan ports (none).
set routed_hold_margin 0.05

# The rest as hold uncertainty at the capture clock pins, which only the
# layout sees: sub-band captures 70 ps, group inputs 95 ps
set routed_hold_extra {
    sub_band 0.02
    group_inputs 0.045
}

# Routing: global capacity cut most on the crowded lower layers, and
# antenna ratios kept 10% under the rule
set route_adjustments {Metal1 0.5 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 10
set antenna_rounds 3
