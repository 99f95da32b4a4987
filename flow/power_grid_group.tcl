# Group grid: Metal1 rails, TopMetal1 straps north-south that are the group's
# supply pins, Metal5 straps east-west over the macros, and Metal5 straps
# across the rows that the level draws after the grid is built

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

define_pdn_grid -name macro_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid macro_grid -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset $metal5_offset
add_pdn_connect -grid macro_grid -layers {Metal4 Metal5}
add_pdn_connect -grid macro_grid -layers {Metal5 TopMetal1}
