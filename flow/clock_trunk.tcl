# Clock trees of the top: our own trunks to the east side and to the group
# clock pins, the tool's trees for the top's registers, every tree brought
# to one insertion delay, and the first timing repair

set repair_scenes 1
source [file dirname [info script]]/load.tcl
load_design 6_place
load_scenes
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set slow_corner [lindex $repair_corners 0]
set slow_scene func_$slow_corner

proc center_of {iterm} {
    global dbu
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set column [lmap name $group_instances {[$block findInst $name] getBBox}]
set column_x [expr {[[lindex $column 0] xMin] / double($dbu)}]
set column_east [expr {[tcl::mathfunc::max {*}[lmap box $column {$box xMax}]] / double($dbu)}]
set middle [expr {[llength $column] / 2}]
set channel_y [expr {([[lindex $column $middle-1] yMin] + [[lindex $column $middle] yMax]) / 2.0 / $dbu}]

# The mux beside each clock pin is the root of its trees
foreach clock $balanced_clocks {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set mux($clock) [$iterm getInst]
        }
    }
    set root($clock) [[$mux($clock) findITerm X] getNet]
    lassign [$mux($clock) getLocation] x y
    set beside($clock) [list [expr {$x / double($dbu) + 10.0}] [expr {$y / double($dbu)}]]
}
set trunk_cells {}

# The group clock pins come off the roots while the tool builds the trees
# of the top's registers, which it would otherwise balance with them
foreach clock $trunk_clocks {
    foreach name $group_instances {
        set iterm [[$block findInst $name] findITerm $clock]
        if {[$iterm getNet] ne $root($clock)} {
            error "clock trunk: $name/$clock is not on [$root($clock) getName]"
        }
        dict lappend group_pins $clock $iterm
        $iterm disconnect
    }
}

# The registers east of the column hang on a buffer at the east end of the
# middle channel, which a strong trunk feeds from beside the mux. Left to
# itself, the tool reaches them through a string of 20 small buffers, 3.5 ns
# long.
foreach clock $balanced_clocks {
    set loads {}
    foreach iterm [$root($clock) getITerms] {
        if {[$iterm isInputSignal] && [lindex [center_of $iterm] 0] > $column_east} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    # A net and a cell of one module share the netlist's name space, so the
    # buffer and its net are named apart
    set east [odb::dbInst_create $block [$db findMaster $trunk_cell] ${clock}_east_buffer]
    set east_net [odb::dbNet_create $block ${clock}_east]
    [$east findITerm A] connect $root($clock)
    [$east findITerm X] connect $east_net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $east_net
    }
    $east setLocation [expr {round(($column_east + $trunk_lane_offset) * $dbu)}] [expr {round($channel_y * $dbu)}]
    $east setPlacementStatus PLACED
    set entry [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins ${clock}_east_buffer/A] \
        -location [list [expr {$column_x - $trunk_lane_offset}] $channel_y] \
        -buffer_name ${clock}_channel -net_name ${clock}_channel]
    set head [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins [get_name $entry]/A] \
        -location $beside($clock) -buffer_name ${clock}_channel -net_name ${clock}_channel]
    lappend trunk_cells [$east getName] [get_name $entry] [get_name $head]
    puts "clock trunk: [llength $loads] $clock pins east of the column behind [$east getName]"
}
set_dont_touch [get_cells $trunk_cells]

# Trees of the top's registers and memory; IHP's fanout limit of 8 binds
# the leaves. No buffer distance is given: with one, the tool strings a
# buffer every 160 um along its branches, and a tree of the west band, which
# is 295 um wide and 2,000 um tall, once ran 56 levels and 4.8 ns deep.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}[step_options clock_tree]
set ::clock_tree_built 1

# The scan clock needs no tree of its own: in shift it passes the muxes into
# the functional trees, which are balanced below. The tool pads each mux
# input against the trees behind it, so its cells on that net come out and
# the muxes hang on the port again.
set scan_net [[$block findBTerm $scan_clock_port] getNet]
set queue [list $scan_net]
set removed {}
set muxes {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            lappend removed $inst
            lappend queue [[$inst findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]] getNet]
        } else {
            lappend muxes $iterm
        }
    }
}
foreach iterm $muxes {
    $iterm disconnect
    $iterm connect $scan_net
}

foreach inst $removed {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        if {$net ne "NULL" && ![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
        }
    }
}
puts "clock trunk: [llength $removed] cells taken off $scan_clock_port, which drives [llength $muxes] muxes"

# One buffer beside the muxes takes the port, so that the port meets a
# buffer as the functional clock ports meet their mux
set box [[lindex [[$block findBTerm $scan_clock_port] getBPins] 0] getBBox]
lappend trunk_cells [get_name [insert_buffer -buffer_cell $trunk_leaf_cell -net [$scan_net getName] \
    -location [list [expr {[$box xMax] / double($dbu) + 10.0}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name ${scan_clock_port}_buffer -net_name ${scan_clock_port}_buffer]]

# Each group trunk starts at a driver beside the mux and branches as a
# binary tree along the west side of the column: a buffer midway between
# the first and last pin of each branch, and one beside every pin, so that
# every group pin sees the same cells and lengths of wire. A repeater halves
# every stretch longer than trunk_span. The trunk's long wires otherwise
# time 0.07 ns later in the flow than at sign-off, which hides hold on the
# paths from the groups to the top's registers.
proc branch {clock pins lane level from} {
    global trunk_cell trunk_leaf_cell trunk_cells trunk_span
    set ys [lmap iterm $pins {lindex [center_of $iterm] 1}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]
    set loads [lmap iterm $pins {pin_of $iterm}]
    lassign $from x0 y0
    if {abs($lane - $x0) + abs($y - $y0) > $trunk_span} {
        lappend trunk_cells [get_name [insert_buffer -buffer_cell $trunk_cell -load_pins $loads \
            -location [list [expr {($lane + $x0) / 2.0}] [expr {($y + $y0) / 2.0}]] \
            -buffer_name ${clock}_trunk_${level}_repeater -net_name ${clock}_trunk_${level}_repeater]]
    }
    set cell [expr {[llength $pins] == 1 ? $trunk_leaf_cell : $trunk_cell}]
    lappend trunk_cells [get_name [insert_buffer -buffer_cell $cell -load_pins $loads \
        -location [list $lane $y] -buffer_name ${clock}_trunk_$level -net_name ${clock}_trunk_$level]]
    if {[llength $pins] > 1} {
        set half [expr {[llength $pins] / 2}]
        branch $clock [lrange $pins 0 $half-1] $lane ${level}0 [list $lane $y]
        branch $clock [lrange $pins $half end] $lane ${level}1 [list $lane $y]
    }
}

set lane [expr {$column_x - $trunk_lane_offset}]
foreach clock $trunk_clocks {
    set driver [odb::dbInst_create $block [$db findMaster $trunk_cell] ${clock}_trunk_driver]
    set net [odb::dbNet_create $block ${clock}_trunk]
    [$driver findITerm A] connect $root($clock)
    [$driver findITerm X] connect $net
    foreach iterm [dict get $group_pins $clock] {
        $iterm connect $net
    }
    lassign $beside($clock) x y
    $driver setLocation [expr {round($x * $dbu)}] [expr {round(($y - $row_height) * $dbu)}]
    $driver setPlacementStatus PLACED
    lappend trunk_cells [$driver getName]
    branch $clock [dict get $group_pins $clock] $lane 0 $beside($clock)
    set lane [expr {$lane - $trunk_lane_pitch}]
}
estimate_parasitics -placement

# Arrival at a pin in one scene, midway between early and late
proc pin_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock trunk: no arrival at $pin in $scene"
    }
    return [expr {($early + $late) / 2.0}]
}

# The group's own insertion at the slew that its pin sees, midway between
# its first and last register, from the clock tree paths of its timing view
proc table_after {text key} {
    set at [string first $key $text]
    if {$at < 0} {
        error "clock trunk: no $key in the group's timing view"
    }
    set open [string first "(\"" $text $at]
    return [split [string range $text $open+2 [string first "\")" $text $open]-1] ,]
}

proc group_insertion {clock slew} {
    global library_files slow_corner block_cells
    set file [lsearch -inline $library_files($slow_corner) */[lindex $block_cells 0]_$slow_corner.lib]
    set channel [open $file]
    set library [read $channel]
    close $channel
    set start [string first "pin(\"$clock\")" $library]
    set text [string range $library $start [string first "pin(" $library $start+4]]
    set total 0.0
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set part [string range $text [string first "timing_type : $kind;" $text] end]
        set template [lindex [regexp -inline {cell_rise\((\w+)\)} $part] 1]
        set values [table_after $part values]
        set index [table_after [string range $library [string first "lu_table_template($template)" $library] end] index_1]
        set at [expr {[llength $index] - 2}]
        for {set i 0} {$i < [llength $index] - 1} {incr i} {
            if {$slew <= [lindex $index $i+1]} {
                set at $i
                break
            }
        }
        set share [expr {($slew - [lindex $index $at]) / ([lindex $index $at+1] - [lindex $index $at])}]
        set total [expr {$total + [lindex $values $at] + $share * ([lindex $values $at+1] - [lindex $values $at])}]
    }
    return [expr {$total / 2}]
}

# Arrival at the group registers: at the pins plus the group's own share.
# The group brings its trees to one mean arrival for equal arrivals at its
# clock pins, so every trunk counts the share of the first trunk's clock.
# The views' extremes of the other trees would set their pins 0.1 ns apart,
# which the crossings inside the groups lose in shift.
proc group_arrival {clock} {
    global group_pins slow_scene trunk_clocks
    set times {}
    foreach iterm [dict get $group_pins $clock] {
        set pin [pin_of $iterm]
        set slew [get_property $pin slew_max_rise]
        lappend times [expr {[pin_arrival $pin $slow_scene] + [group_insertion [lindex $trunk_clocks 0] $slew]}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc register_arrival {clock} {
    global slow_scene
    return [mean_clock_arrival $clock $slow_scene]
}

# Every tree is brought to the latest of them: the top's register trees and
# the group registers behind each trunk alike. In shift all of them carry
# scan_clk, so the crossings then hold without hold cells, and the port
# budgets of both levels count from the same arrival.
proc arrivals {} {
    global trunk_clocks balanced_clocks
    set found {}
    foreach clock $balanced_clocks {
        dict set found registers:$clock [register_arrival $clock]
    }
    foreach clock $trunk_clocks {
        dict set found groups:$clock [group_arrival $clock]
    }
    return $found
}

proc show_arrivals {} {
    return [join [lmap {key time} [arrivals] {format "%s %.3f" $key $time}] ", "]
}

set target [tcl::mathfunc::max {*}[dict values [arrivals]]]
puts [format "clock trunk: arrivals %s, target %.3f" [show_arrivals] $target]

# A tree behind the target is padded between its mux and its first cells: a
# driver next to those cells, then delay cells while the gap is large and
# buffers after, until it meets the target
proc pad {key loads location} {
    global target balance_tolerance balance_driver_cell balance_coarse_cell balance_coarse_step balance_fine_cell padding
    lassign [split $key :] kind clock
    set measure [expr {$kind eq "groups" ? "group_arrival" : "register_arrival"}]
    set count 0
    while {$count < 40} {
        set gap [expr {$target - [$measure $clock]}]
        if {$gap < $balance_tolerance} {
            break
        }
        if {$count == 0} {
            set cell $balance_driver_cell
        } elseif {$gap > $balance_coarse_step} {
            set cell $balance_coarse_cell
        } else {
            set cell $balance_fine_cell
        }
        set inst [get_name [insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
            -buffer_name ${clock}_${kind}_pad -net_name ${clock}_${kind}_pad]]
        lappend padding $inst
        if {$count == 0} {
            set loads [get_pins $inst/A]
        }
        estimate_parasitics -placement
        incr count
    }
    return $count
}

set padding {}
unset_dont_touch [get_cells $trunk_cells]
foreach clock $balanced_clocks {
    set trunk {}
    set loads {}
    foreach iterm [$root($clock) getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        if {[[$iterm getInst] getName] eq "${clock}_trunk_driver"} {
            set trunk [pin_of $iterm]
        } else {
            lappend loads [pin_of $iterm]
        }
    }
    puts "clock trunk: [pad registers:$clock $loads $beside($clock)] cells before the $clock registers"
    if {$trunk ne ""} {
        puts "clock trunk: [pad groups:$clock $trunk $beside($clock)] cells before the $clock trunk"
    }
}
set_dont_touch [get_cells [concat $trunk_cells $padding]]
puts [format "clock trunk: %d trunk and %d delay cells, arrivals %s" [llength $trunk_cells] [llength $padding] [show_arrivals]]
foreach clock $trunk_clocks {
    foreach iterm [dict get $group_pins $clock] {
        puts [format "clock trunk: %s at %.3f" [get_full_name [pin_of $iterm]] [pin_arrival [pin_of $iterm] $slow_scene]]
    }
}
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
