# Deliberately wrong floorplan settings for the carrier group: the floorplan
# check must fail on each of utilization, die area, macro orientation and
# pin sides.
source flow/carrier_group.tcl
set utilization 0.70
set die_area_max 1000000
set macro_places {
    RM_IHPSG13_2P_256x32_c2_bm_bist north_west MX
    RM_IHPSG13_1P_256x64_c2_bm_bist south_west R0
}
set pins_east {sub_valid sub_i*}
set pins_west [concat $pins_west sub_q*]
