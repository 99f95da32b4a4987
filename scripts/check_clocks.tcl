# Clock skew and insertion delay of a level's trees

set check_name check_clocks
source scripts/check_common.tcl
set corners [list $slow_corner $fast_corner]
load_level $modes $corners

# Late arrival of a clock's rising edge at a pin, with the constraints'
# derates, or nothing where the clock does not reach the pin
proc arrival {pin clock scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
    foreach line [split $text \n] {
        if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name rise_early rise_late fall_early fall_late]
            && $name eq $clock} {
            set late [lsearch -all -inline -not -exact [list $rise_late $fall_late] ---]
            if {[llength $late]} {
                return [tcl::mathfunc::max {*}$late]
            }
        }
    }
    return ""
}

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

finish
