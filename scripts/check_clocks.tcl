# Clock skew and insertion delay of a level's trees

set check_name check_clocks
source scripts/check_common.tcl
set corners [list $slow_corner $fast_corner]
load_level $modes $corners

proc clock_names {pin} {
    return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

# Sinks are the clock pins of registers, latches and macros. Each belongs
# to the tree of the one clock that reaches it in the functional mode, and
# to the group instance that holds it, or to the level itself.
set_mode func
set sinks {}
set strays {}
foreach pin [all_registers -clock_pins] {
    set clocks [clock_names $pin]
    set name [get_full_name $pin]
    if {[llength $clocks] != 1} {
        lappend strays "$name ($clocks)"
        continue
    }
    set part $level
    if {$level eq "sfb_top"} {
        set part top
        foreach instance $group_instances {
            if {[string match $instance/* $name]} {
                set part $instance
            }
        }
    }
    lappend sinks [list $pin $name [lindex $clocks 0] $part]
}
judge sinks/func [expr {![llength $strays] && [llength $sinks]}] \
    "[llength $sinks] sinks, [llength $strays] reached by no single clock[expr {[llength $strays] ? ", first [lindex $strays 0]" : ""}]"

# Arrivals in every scene, as {clock tree part time name}, and the time of
# each clock at its source pins
set unread {}
foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        set records(${mode}_$corner) {}
    }
    foreach sink $sinks {
        lassign $sink pin name tree part
        set clock [lindex [clock_names $pin] 0]
        foreach corner $corners {
            set time [arrival $pin $clock ${mode}_$corner]
            if {$time eq ""} {
                lappend unread "$name in ${mode}_$corner"
                continue
            }
            lappend records(${mode}_$corner) [list $clock $tree $part $time $name]
        }
    }
    foreach clock [all_clocks] {
        set name [get_name $clock]
        foreach corner $corners {
            set times [lmap source [get_property $clock sources] {arrival $source $name ${mode}_$corner}]
            set times [lsearch -all -inline -not -exact $times ""]
            if {![llength $times]} {
                cannot_run arrivals "$name has no arrival at its source pins in ${mode}_$corner"
            }
            set origin($name,${mode}_$corner) [tcl::mathfunc::min {*}$times]
        }
    }
}
judge arrivals [expr {![llength $unread]}] \
    "[llength $unread] sink arrivals unread[expr {[llength $unread] ? ", first [lindex $unread 0]" : ""}]"

# Judged at the slow corner, given at the fast one
proc figure {name value limit corner text} {
    if {$corner eq $::slow_corner} {
        judge $name/$corner [expr {$value <= $limit}] [format "%.3f ns (at most %.3f), %s" $value $limit $text]
    } else {
        note $name/$corner [format "%.3f ns, %s" $value $text]
    }
}

# Earliest and latest of a list of records, and their mean
proc extremes {records} {
    set sorted [lsort -real -index 3 $records]
    set times [lmap record $records {lindex $record 3}]
    return [list [lindex $sorted 0] [lindex $sorted end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

proc spread_text {first last count} {
    return [format "earliest %s at %.3f, latest %s at %.3f, %d sinks" \
        [lindex $first 4] [lindex $first 3] [lindex $last 4] [lindex $last 3] $count]
}

set group_parts $level
if {$level eq "sfb_top"} {
    set group_parts $group_instances
}
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        foreach clock [lsort -unique [lmap record $records($scene) {lindex $record 0}]] {
            set of_clock [lsearch -all -inline -exact -index 0 $records($scene) $clock]

            # Skew inside each group, and across the instances at the top
            set in_groups {}
            foreach part $group_parts {
                set of_part [lsearch -all -inline -exact -index 2 $of_clock $part]
                lappend in_groups {*}$of_part
                if {![llength $of_part]} {
                    continue
                }
                lassign [extremes $of_part] first last mean
                set label skew/$mode/$clock
                if {$level eq "sfb_top"} {
                    append label /$part
                }
                figure $label [expr {[lindex $last 3] - [lindex $first 3]}] $limit(group_skew_ns) $corner \
                    [spread_text $first $last [llength $of_part]]
            }
            if {$level eq "sfb_top" && [llength $in_groups]} {
                set means {}
                foreach part $group_parts {
                    set of_part [lsearch -all -inline -exact -index 2 $in_groups $part]
                    if {![llength $of_part]} {
                        if {$corner eq $slow_corner} {
                            judge skew/$mode/$clock/$part/$corner 0 "no sinks of $clock in $part"
                        }
                        continue
                    }
                    lappend means [format "%s %.3f" $part [lindex [extremes $of_part] 2]]
                }
                lassign [extremes $in_groups] first last mean
                figure skew/$mode/$clock/groups [expr {[lindex $last 3] - [lindex $first 3]}] $limit(instance_skew_ns) $corner \
                    "[spread_text $first $last [llength $in_groups]]; means [join $means {, }]"
            }

            # Insertion from the clock's pin to the latest sink
            lassign [extremes $of_clock] first last mean
            set limit_ns [expr {$level eq "sfb_top" ? $limit(top_insertion_ns) : $limit(group_insertion_ns)}]
            figure insertion/$mode/$clock [expr {[lindex $last 3] - $origin($clock,$scene)}] $limit_ns $corner \
                [format "latest %s at %.3f, mean %.3f, %d sinks" [lindex $last 4] [lindex $last 3] $mean [llength $of_clock]]

            # The top's own registers have no limit of their own
            set of_top [lsearch -all -inline -exact -index 2 $of_clock top]
            if {[llength $of_top]} {
                lassign [extremes $of_top] first last mean
                note spread/$mode/$clock/top/$corner [format "%.3f ns, %s" \
                    [expr {[lindex $last 3] - [lindex $first 3]}] [spread_text $first $last [llength $of_top]]]
            }
        }

        # In shift every tree carries scan_clk. The trees are padded to one
        # insertion delay for the paths between the domains, so their means
        # are given too.
        if {$mode eq "shift"} {
            set means {}
            foreach tree [lsort -unique [lmap record $records($scene) {lindex $record 1}]] {
                lappend means $tree [lindex [extremes [lsearch -all -inline -exact -index 1 $records($scene) $tree]] 2]
            }
            set values [dict values $means]
            note balance/$mode/$corner [format "%.3f ns between the trees' mean arrivals, %s" \
                [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] \
                [join [dict values [dict map {tree time} $means {format "%s %.3f" $tree $time}]] ", "]]
        }
    }
}

# Gap between the clk_core and clk_mod pins of each group. The group's hold
# repair allows for the budget on the paths between the pins, which shift
# times, so the trunk must keep to it at every instance, mode and corner.
# A pin's arrival is read at the first cells of its net inside the group.
set pin_budget $clock_pin_budget
if {[info exists limit(clock_pin_gap_ns)]} {
    set pin_budget $limit(clock_pin_gap_ns)
}
if {$level eq "sfb_top"} {
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            set scene ${mode}_$corner
            foreach instance $group_instances {
                set times {}
                foreach port {clk_core clk_mod} {
                    set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/$port] -filter "direction == input"]
                    set pin_times {}
                    foreach pin $loads {
                        if {[get_property $pin is_hierarchical]} {
                            continue
                        }
                        set clocks [clock_names $pin]
                        if {[llength $clocks] == 1} {
                            set time [arrival $pin [lindex $clocks 0] $scene]
                            if {$time ne ""} {
                                lappend pin_times $time
                            }
                        }
                    }
                    if {![llength $pin_times]} {
                        cannot_run pins "no clock arrival at the cells on $instance/$port in $scene"
                    }
                    lappend times [tcl::mathfunc::min {*}$pin_times]
                }
                lassign $times core mod
                set gap [expr {$mod - $core}]
                judge pins/$mode/$instance/$corner [expr {abs($gap) <= $pin_budget}] \
                    [format "clk_core %.3f, clk_mod %.3f, clk_mod later by %.3f ns (budget %.3f either way)" \
                    $core $mod $gap $pin_budget]
            }
        }
    }
}

finish
