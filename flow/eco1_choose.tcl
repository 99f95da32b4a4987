# ECO eco1, first step: which cells are sized down or removed, each change
# timed on sign-off's parasitics in every mode and corner

source [file dirname [info script]]/eco1_load.tcl
read_db $::env(ECO_BASE)/10_final.odb
load_parasitics $build_dir/start
define_mode_scenes
load_mode_constraints
timing_summary start
set start_limits [list [sta::max_slew_check_slack] [sta::max_capacitance_check_slack] [sta::max_fanout_check_slack]]

# Cells that keep their size: sequential cells, clock gates, delay cells,
# ties, fill and diodes by function; hold cells, port buffers, the clock
# tree and its balance cells, scan stitching and the fanout trees of the
# test enables and resets by the name that their step gives them
set fixed_functions {dfrbp sdfrbp dllrq dlhq dlhr dlhrq lgcp slgcp sighold tiehi tielo
    fill decap antennanp dlygate4sd1 dlygate4sd2 dlygate4sd3 ebufn einvn}
set fixed_names {hold* input* output* clkbuf* clk_* *_balance* scan_* *_tree_* *_repeater_*}

proc function_of {master} {
    if {![regexp {^sg13g2_(.+)_(\d+)$} $master -> function size]} {
        return [list $master 0]
    }
    return [list $function $size]
}

proc usable {master} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $master]} {
            return 0
        }
    }
    return 1
}

# Sizes of each function, smallest first
set block [ord::get_db_block]
set db [ord::get_db]
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        lassign [function_of [$master getName]] function size
        if {$size > 0 && [usable [$master getName]]} {
            lappend sizes($function) [list $size [$master getName] [$master getWidth]]
        }
    }
}
foreach function [array names sizes] {
    set sizes($function) [lsort -integer -index 0 $sizes($function)]
}

# Pins on a clock network in any mode
set clocked {}
foreach mode $modes {
    set_mode $mode
    foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
            dict set clocked [get_full_name [$pin instance]] 1
        }
    }
}
set_mode [lindex $modes 0]

proc is_fixed {inst} {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [function_of $master] function size
    if {$size == 0 || $function in $::fixed_functions || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        return 1
    }
    foreach pattern $::fixed_names {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    if {[dict exists $::clocked $name]} {
        return 1
    }
    # Cells on a port, or on a net kept from repair
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getBTerms]] || [$net isDoNotTouch]} {
            return 1
        }
    }
    return 0
}

# Slack of a pin in the worst scene; a pin without paths counts as met
proc pin_slacks {pin} {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup]} { set setup 1e9 }
    if {![string is double -strict $hold]} { set hold 1e9 }
    return [list $setup $hold]
}

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
        return $pin
    }
    return {}
}

# Output pins whose paths a change of this cell moves: its own outputs, and
# the drivers of its inputs, whose other loads now see a new load beside
# them
proc judged_pins {cell} {
    set pins [get_pins -of_objects $cell -filter "direction==output"]
    foreach input [get_pins -of_objects $cell -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne ""} {
            set driver [net_driver $net]
            if {$driver ne ""} {
                lappend pins $driver
            }
        }
    }
    return $pins
}

# A change stands if no judged pin falls under the margins, or, where it
# was under them already, gets no worse, if no output of the changed cell
# gets slower edges than the ECO allows, and if no electrical limit breaks.
# The bound on edges keeps a smaller driver from a long wire, whose route
# the ECO draws anew.
proc judge {before {outputs {}}} {
    foreach pin $outputs {
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew] && $slew > $::eco_max_slew} {
            return [format "edge at %s %.3f" [get_full_name $pin] $slew]
        }
    }
    foreach {pin slacks} $before {
        lassign $slacks setup hold
        lassign [pin_slacks $pin] new_setup new_hold
        if {$new_setup < $::eco_setup_margin && $new_setup < $setup - 1e-4} {
            return [format "setup at %s %.3f (was %.3f)" [get_full_name $pin] $new_setup $setup]
        }
        if {$new_hold < $::eco_hold_margin && $new_hold < $hold - 1e-4} {
            return [format "hold at %s %.3f (was %.3f)" [get_full_name $pin] $new_hold $hold]
        }
    }
    foreach check {slew capacitance fanout} start $::start_limits {
        set slack [sta::max_${check}_check_slack]
        if {$slack < 0 && $slack < $start - 1e-6} {
            return [format "%s limit %.4f" $check $slack]
        }
    }
    return ""
}

proc slacks_of {pins} {
    set before {}
    foreach pin $pins {
        lappend before $pin [pin_slacks $pin]
    }
    return $before
}

set record [open $build_dir/changes.tsv w]
puts $record "instance\tmove\tfrom\tto\tresult\treason"
set changes [open $build_dir/changes.tcl.new w]
array set tally {}
proc note {inst move from to result reason} {
    puts $::record [join [list $inst $move $from $to $result $reason] \t]
    incr ::tally($move,$result)
}

# Setup repair's buffers, in the order of their names
proc remove_repair_buffers {} {
    global block changes
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match $::repair_buffer_names [$inst getName]] && [string match sg13g2_buf_* $master] && ![is_fixed $inst]} {
            lappend found [$inst getName]
        }
    }
    eco_log "removal: [llength $found] buffers of the setup repair"
    foreach name [lsort -dictionary $found] {
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set input [get_pins $name/A]
        set driver [net_driver [get_nets -of_objects $input]]
        if {$driver eq ""} {
            note $name remove $master - kept_out "driven by a port"
            continue
        }
        set before [slacks_of [list $driver]]
        begin_trial
        remove_one_buffer $name
        set reason [judge $before]
        if {$reason eq ""} {
            end_trial -keep
            puts $changes "remove $name"
            note $name remove $master - kept ""
        } else {
            end_trial -undo
            note $name remove $master - undone $reason
        }
    }
}

# Every other changeable cell, largest saving of area first, each to the
# smallest size that stands
proc size_down {} {
    global block changes sizes
    set found {}
    foreach inst [$block getInsts] {
        if {[is_fixed $inst]} {
            continue
        }
        set master [[$inst getMaster] getName]
        lassign [function_of $master] function size
        if {![info exists sizes($function)]} {
            continue
        }
        set width [[$inst getMaster] getWidth]
        set smallest [lindex $sizes($function) 0]
        if {[lindex $smallest 0] < $size} {
            lappend found [list [$inst getName] $function $size [expr {$width - [lindex $smallest 2]}]]
        }
    }
    set found [lsort -integer -decreasing -index 3 [lsort -dictionary -index 0 $found]]
    eco_log "sizing: [llength $found] cells above their smallest size"
    foreach entry $found {
        lassign $entry name function size
        set cell [get_cells $name]
        set master [get_property $cell ref_name]
        set before [slacks_of [judged_pins $cell]]
        set result undone
        set reason ""
        foreach choice $sizes($function) {
            lassign $choice smaller target
            if {$smaller >= $size} {
                break
            }
            replace_cell $cell $target
            set reason [judge $before [get_pins -of_objects $cell -filter "direction==output"]]
            if {$reason eq ""} {
                set result kept
                break
            }
            replace_cell $cell $master
        }
        if {$result eq "kept"} {
            puts $changes "resize $name $target"
            note $name resize $master $target kept ""
        } else {
            note $name resize $master - undone $reason
        }
    }
}

foreach move $eco_moves {
    switch $move {
        remove { remove_repair_buffers }
        resize { size_down }
        default { error "eco: unknown move $move" }
    }
}
close $changes
close $record
foreach key [lsort [array names tally]] {
    eco_log "[string map {, " "} $key]: $tally($key)"
}

timing_summary chosen
file rename -force $build_dir/changes.tcl.new $build_dir/changes.tcl
