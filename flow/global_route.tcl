# Global route, repair on its wires, antenna diodes and fill

set repair_scenes 1
source [file dirname [info script]]/load.tcl
load_design 7_cts
set ::clock_tree_built 1
load_scenes
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Capacity per layer: Metal2 is crowded by the cells' pins and Metal3 by the
# pin accesses from below, so both give up more than the upper layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/8_grt_congestion.rpt -verbose
report_wire_length -summary

# Repair on the routes' parasitics, then the touched nets are routed again
estimate_parasitics -global_routing
report_stage 8_grt_before_repair
global_route -start_incremental
repair_design {*}[step_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Antenna diodes, then legal sites again for them
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $build_dir/8_grt_antennas.rpt

# Fill before detailed routing, so that the router sees every cell
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_stage 8_grt
write_guides $build_dir/8_grt.guide
save_stage 8_grt
