# Detailed route, with antenna repair until the rules hold

set repair_scenes 1
source [file dirname [info script]]/load.tcl
load_design 8_grt
set ::clock_tree_built 1
if {[info exists routed_hold_extra]} {
    set layout_hold_extra $routed_hold_extra
}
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

# Hold on the routed wires, where a level asks for it. At the top the
# estimate before routing misses up to 0.1 ns at the fast corner on the
# sub-band registers, which the long east clock branch captures.
if {[info exists routed_hold_margin]} {
    routed_hold_repair $routed_hold_margin
    set violations [check_antennas -report_file $build_dir/9_route_antennas.rpt]
    puts "antennas: $violations violations after the routed repair"
}

save_stage 9_route
