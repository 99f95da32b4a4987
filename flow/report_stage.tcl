# Timing summary of a repair stage, and its paths in files

proc report_stage {name} {
    global modes scene_corners build_dir
    set summary [open $build_dir/${name}_timing.txt w]
    puts $summary [format "%-24s %9s %9s %9s %9s" scene setup_ns tns_ns hold_ns hold_tns_ns]
    foreach mode $modes {
        set_mode $mode
        foreach corner $scene_corners {
            set scene ${mode}_$corner
            set line [format "%-24s %9.3f %9.3f %9.3f %9.3f" $scene \
                [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
                [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
            puts $summary $line
            puts "$name $line"
        }
        set scenes [lmap corner $scene_corners {format %s_%s $mode $corner}]
        report_checks -path_delay max -scenes $scenes -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
            > $build_dir/${name}_${mode}_setup.rpt
        report_checks -path_delay min -scenes $scenes -group_path_count 5 -fields {slew capacitance fanout} -digits 3 \
            > $build_dir/${name}_${mode}_hold.rpt
    }
    close $summary
    set_mode [lindex $modes 0]
    report_clock_latency -scenes [lindex $modes 0]_[lindex $scene_corners 0] -digits 3
    report_design_area
}
