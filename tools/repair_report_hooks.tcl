# The layout hooks, with endpoint reports written before and after the setup repair

source [file dirname [info script]]/layout_hooks.tcl

rename ::repair_timing ::hooked_repair_timing

proc report_repair_endpoints {tag} {
    foreach mode $::modes {
        set_mode $mode
        foreach corner $::scene_corners {
            set scene ${mode}_$corner
            puts [format "repair report %s %s: setup WNS %.3f, TNS %.3f" $tag $scene \
                [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene]]
        }
        set scenes [lmap corner $::scene_corners {format %s_%s $mode $corner}]
        report_checks -path_delay max -scenes $scenes -group_path_count 400 -endpoint_path_count 1 \
            -format end -digits 3 > $::build_dir/${tag}_${mode}_ends.rpt
    }
    set_mode [lindex $::modes 0]
}

# The setup repair is the call with -setup; the hold repair passes through
proc repair_timing {args} {
    if {"-setup" ni $args} {
        return [uplevel 1 [list ::hooked_repair_timing {*}$args]]
    }
    report_repair_endpoints before_setup_repair
    set result [uplevel 1 [list ::hooked_repair_timing {*}$args]]
    report_repair_endpoints after_setup_repair
    return $result
}
