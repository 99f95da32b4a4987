# Setup and hold of the top with the groups' netlists in place of their views

set check_name check_flat_timing
source scripts/check_common.tcl
if {$level ne "sfb_top"} {
    cannot_run inputs "flat timing is run at the top, not at $level"
}

set corners [list $slow_corner $fast_corner]
set part_paths 20000
load_level $modes $corners

# Port paths are left to sign-off. Their budgets refer to the register
# nearest the mean clock arrival, which with the groups' netlists in place
# is a group register, where sign-off, with the groups' views, takes a
# register of the top.
foreach mode $modes {
    set_mode $mode
    set_false_path -from [all_inputs -no_clocks]
    set_false_path -to [all_outputs]
}
puts $report "ports: paths from the inputs and to the outputs are judged by sign-off, not here"

foreach mode $modes {
    set_mode $mode
    foreach corner $corners {
        set scene ${mode}_$corner
        foreach {check delay} {setup max hold min} {
            set worst [sta::worst_slack -$delay -scene $scene]
            set total [sta::total_negative_slack -$delay -scene $scene]
            set path [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
            if {$path eq "" || $worst > 1e6} {
                judge $check/$mode/$corner 0 "no timed path"
                continue
            }
            set from [get_full_name [get_property $path startpoint]]
            set to [get_full_name [get_property $path endpoint]]
            judge $check/$mode/$corner [expr {$worst >= $limit(slack_ns)}] \
                [format "WNS %.3f ns, TNS %.3f ns (at least %.3f), %s to %s" $worst $total $limit(slack_ns) $from $to]

            # The worst path into each group instance and into the top's
            # own logic, from the worst path of every endpoint
            set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count $part_paths \
                -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
            set seen {}
            foreach path $paths {
                set to [get_full_name [get_property $path endpoint]]
                set part top
                foreach instance $group_instances {
                    if {[string match $instance/* $to]} {
                        set part $instance
                    }
                }
                if {[dict exists $seen $part]} {
                    continue
                }
                dict set seen $part 1
                set slack [get_property $path slack]
                set from [get_full_name [get_property $path startpoint]]
                judge $check/$mode/$corner/$part [expr {$slack >= $limit(slack_ns)}] \
                    [format "worst %.3f ns, %s to %s" $slack $from $to]
            }
            set last [get_property [lindex $paths end] slack]
            foreach part [concat $group_instances top] {
                if {![dict exists $seen $part]} {
                    judge $check/$mode/$corner/$part [expr {$last >= $limit(slack_ns)}] \
                        [format "no endpoint among the %d worst, so at least %.3f ns" [llength $paths] $last]
                }
            }
        }
    }
}

finish
