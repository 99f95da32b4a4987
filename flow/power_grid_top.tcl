# Top grid: Metal1 rails, TopMetal1 straps north-south and TopMetal2 straps
# east-west, which are the top's supply pins

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core_grid -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset
add_pdn_stripe -grid core_grid -layer TopMetal2 -width $topmetal2_width -pitch $topmetal2_pitch -offset $topmetal2_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# The groups' TopMetal1 pins are joined from the TopMetal2 straps above them
define_pdn_grid -name group_grid -macro -cells [join $block_cells |] -grid_over_boundary
add_pdn_connect -grid group_grid -layers {TopMetal1 TopMetal2}

# The plan memory's Metal4 pins take via stacks from the straps that cross
# them
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_connect -grid memory_grid -layers [list Metal4 $plan_memory_supply]
