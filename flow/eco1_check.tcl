# ECO eco1, third step: the routed result timed on sign-off's parasitics in
# every mode and corner. A change on a path that fails is restored, and the
# route runs again from the start database without it.

source [file dirname [info script]]/eco1_load.tcl
read_db $build_dir/10_final.odb
load_parasitics $build_dir/routed
define_mode_scenes
load_mode_constraints
timing_summary routed

# Changed cells by name, and removed buffers by the net that took their loads
set changed {}
set channel [open $build_dir/changes.tcl]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line move name
    if {$move eq "resize"} {
        dict set changed $name $name
    }
}
close $channel
set channel [open $build_dir/removed_nets.txt]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line name net_name
    if {$name ne ""} {
        dict lappend merged $net_name $name
    }
}
close $channel

# Paths under the check's margins (setup: eco_check_margin; hold:
# eco_check_hold_margin, the same where a level sets none), at most a
# thousand a scene and kind
if {![info exists eco_check_hold_margin]} {
    set eco_check_hold_margin $eco_check_margin
}
set failing {}
set paths 0
foreach mode $modes {
    foreach corner $corners {
        set scene ${mode}_$corner
        foreach {kind margin} [list max $eco_check_margin min $eco_check_hold_margin] {
            with_output_to_variable text [list report_checks -path_delay $kind -scenes $scene \
                -slack_max $margin -group_path_count 1000 -endpoint_path_count 1 \
                -fields {net} -format full -no_line_splits]
            foreach line [split $text \n] {
                if {[regexp {^\s*slack \(VIOLATED\)|^\s*[-0-9.]+\s+slack} $line]} {
                    incr paths
                }
                if {[regexp {\s(\S+)/\S+ \(sg13g2_\S+\)} $line -> instance] && [dict exists $changed $instance]} {
                    dict set failing $instance "$scene $kind"
                }
                if {[regexp {\s(\S+) \(net\)} $line -> net_name] && [info exists merged] && [dict exists $merged $net_name]} {
                    foreach name [dict get $merged $net_name] {
                        dict set failing $name "$scene $kind"
                    }
                }
            }
        }
    }
}
# Pins over a slew, capacitance or fanout limit: a change on their net or
# at their cell is restored like one on a failing path
with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
set broken 0
foreach line [split $text \n] {
    set name [lindex $line 0]
    if {[llength $line] < 4 || [string first / $name] < 0 || ![string match *VIOLATED* $line]} {
        continue
    }
    set pins [get_pins -quiet $name]
    if {![llength $pins]} {
        continue
    }
    incr broken
    set net [get_nets -quiet -of_objects $pins]
    set cells [list [get_full_name [get_cells -of_objects $pins]]]
    if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend cells [get_full_name [get_cells -of_objects $pin]]
        }
        set net_name [get_full_name $net]
        if {[info exists merged] && [dict exists $merged $net_name]} {
            foreach name [dict get $merged $net_name] {
                dict set failing $name "limit at $net_name"
            }
        }
    }
    foreach instance $cells {
        if {[dict exists $changed $instance]} {
            dict set failing $instance "limit on a net of $instance"
        }
    }
}
set limits [list [sta::max_slew_check_slack] [sta::max_capacitance_check_slack] [sta::max_fanout_check_slack]]
eco_log "check: $paths paths under [format %.3f $eco_check_margin] ns setup or [format %.3f $eco_check_hold_margin] ns hold, $broken pins over a limit, [dict size $failing] changes on them; limit slacks $limits"

set channel [open $build_dir/restored.txt a]
dict for {name reason} $failing {
    puts $channel $name
    eco_log "restore $name ($reason)"
}
close $channel
set channel [open $build_dir/check_result.txt w]
puts $channel [dict size $failing]
close $channel
if {[dict size $failing] == 0 && ($paths > 0 || $broken > 0)} {
    error "eco: $paths paths under the margin and $broken pins over a limit run through no change"
}
