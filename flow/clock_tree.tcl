# Clock trees, shift balance and the first timing repair

set repair_scenes 1
source [file dirname [info script]]/load.tcl
load_design 6_place
load_scenes
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

# Trees of the functional clocks; IHP's fanout limit of 8 binds the leaves
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
    -distance_between_buffers $cts_buffer_distance {*}[step_options clock_tree]
estimate_parasitics -placement

# In shift both clock pins carry scan_clk, so the lighter tree is padded at
# its root until its registers' mean arrival meets the other's at the slow
# corner. Crossings and port registers then hold in shift without hold cells.
# The first cell in goes next to the tree and drives it; later ones go
# between the port and the cells before.
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slow_scene func_[lindex $repair_corners 0]
proc mean_arrivals {} {
    global balanced_clocks slow_scene
    return [lmap clock $balanced_clocks {mean_clock_arrival $clock $slow_scene}]
}
lassign [mean_arrivals] first second
set early [lindex $balanced_clocks [expr {$first >= $second}]]
set bterm [$block findBTerm $early]
set box [[lindex [$bterm getBPins] 0] getBBox]
set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 10.0}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
set padding {}
set cell $balance_driver_cell
while {[llength $padding] < 40} {
    set gap [expr {abs($first - $second)}]
    if {$gap < $balance_tolerance} {
        break
    }
    set inst [insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location $location \
        -buffer_name ${early}_balance -net_name ${early}_balance]
    lappend padding $inst
    estimate_parasitics -placement
    lassign [mean_arrivals] first_now second_now
    if {($first_now - $second_now) * ($first - $second) <= 0} {
        break
    }
    set first $first_now
    set second $second_now
    set cell [expr {abs($first - $second) > $balance_coarse_step ? $balance_coarse_cell : $balance_fine_cell}]
}
if {[llength $padding]} {
    set_dont_touch $padding
}
puts [format "clock balance: %d cells before the %s tree, mean arrivals %s" [llength $padding] $early \
    [join [lmap clock $balanced_clocks time [mean_arrivals] {format "%s %.3f" $clock $time}] ", "]]
detailed_placement

# Port budgets follow the tree: the constraints are read again now that the
# registers' clock arrival is known
load_scenes
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
