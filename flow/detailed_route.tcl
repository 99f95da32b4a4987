# Detailed route, with antenna repair until the rules hold

set repair_scenes 1
source [file dirname [info script]]/load.tcl
load_design 8_grt
set ::clock_tree_built 1
load_scenes
set_routing_layers -signal $routing_layers
estimate_parasitics -global_routing

detailed_route -output_drc $build_dir/9_route_drc.rpt -verbose 1

# Each round of diodes moves cells and opens their nets again
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $build_dir/9_route_antennas.rpt]
    puts "antennas: $violations violations at check $round"
    if {$violations == 0} {
        break
    }
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    global_connect
    detailed_route -output_drc $build_dir/9_route_drc.rpt -verbose 1
}

save_stage 9_route
