# Buffer trees of the test enables and the synchronized resets: depth,
# fanout, and for the enables the arrival at the loads

set check_name check_fanout_trees
source scripts/check_common.tcl
set corners [list $slow_corner $fast_corner]
load_level $modes $corners

# Leaf pins on a net, and the group pins that it enters at the top
proc net_loads {net} {
    set leaves {}
    set blocks {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical]} {
            lappend blocks $pin
        } else {
            lappend leaves $pin
        }
    }
    return [list $leaves $blocks]
}

# Walks the tree from the port: each load with the number of tree buffers
# and of repeaters before it, and the largest fanout of any driver
proc walk {net depth repeats} {
    global loads group_pins widest
    lassign [net_loads $net] leaves blocks
    set widest [expr {max($widest, [llength $leaves])}]
    foreach pin $blocks {
        lappend group_pins [list [get_full_name $pin] $depth $repeats]
    }
    foreach pin $leaves {
        set cell [get_cells -of_objects $pin]
        set output [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} {
            lappend loads [list [get_full_name $pin] $depth $repeats]
        } elseif {[string match *_repeater_* [get_full_name $cell]]} {
            walk $output $depth [expr {$repeats + 1}]
        } else {
            walk $output [expr {$depth + 1}] $repeats
        }
    }
}

# A tree of this fanout reaches its loads through one buffer at each level
# plus the root, or one more level where the clusters come out uneven
proc depth_limit {count} {
    global enable_fanout limit
    set levels 1
    set reach $enable_fanout
    while {$reach < $count} {
        incr levels
        set reach [expr {$reach * $enable_fanout}]
    }
    return [expr {$levels + 1 + $limit(enable_extra_levels)}]
}

set sources {}
foreach port $enable_ports {
    lappend sources $port [get_nets -of_objects [get_ports $port]]
}
foreach driver $reset_tree_drivers {
    set pin [get_pins -quiet $driver/X]
    if {![llength $pin]} {
        cannot_run inputs "no reset driver $driver"
    }
    lappend sources $driver [get_nets -of_objects $pin]
}

foreach {port net} $sources {
    set loads {}
    set group_pins {}
    set widest 0
    walk $net 0 0
    if {![llength $loads]} {
        judge tree/$port 0 "no loads on $port"
        continue
    }
    set deepest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    set repeated [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 2}]]
    set allowed [depth_limit [expr {[llength $loads] + [llength $group_pins]}]]
    judge depth/$port [expr {$deepest <= $allowed}] \
        [format "%d loads and %d group pins, at most %d buffers deep (at most %d) and %d repeaters on the longest way" \
        [llength $loads] [llength $group_pins] $deepest $allowed $repeated]
    judge fanout/$port [expr {$widest <= $enable_fanout}] \
        [format "largest fanout %d (at most %d)" $widest $enable_fanout]

    # Arrival of a change on an enable pin, with its case analysis lifted,
    # at every load and at the first cells inside each group
    if {$port ni $enable_ports} {
        continue
    }
    foreach mode $modes {
        set_mode $mode
        set clock [lindex [all_clocks] 0]
        unset_case_analysis [get_ports $port]
        set_input_delay 0.0 -clock $clock [get_ports $port]
        foreach corner $corners {
            set scene ${mode}_$corner
            set times {}
            foreach load $loads {
                set time [arrival [get_pins [lindex $load 0]] [get_name $clock] $scene]
                if {$time eq ""} {
                    cannot_run arrival "no arrival at [lindex $load 0] in $scene"
                }
                lappend times $time
            }
            note arrival/$port/$mode/$corner [format "latest load at %.3f ns after the pin" [tcl::mathfunc::max {*}$times]]
            foreach entry $group_pins {
                lassign $entry name depth repeats
                set inner_times {}
                foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
                    if {![get_property $pin is_hierarchical]} {
                        set time [arrival $pin [get_name $clock] $scene]
                        if {$time ne ""} {
                            lappend inner_times $time
                        }
                    }
                }
                if {![llength $inner_times]} {
                    cannot_run arrival "no arrival at the cells on $name in $scene"
                }
                note arrival/$port/$mode/$corner/[file dirname $name] [format "pin at %.3f ns after the top pin, %d buffers and %d repeaters deep" \
                    [tcl::mathfunc::min {*}$inner_times] $depth $repeats]
            }
        }
    }
}

finish
