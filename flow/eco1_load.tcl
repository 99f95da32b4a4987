# ECO eco1: libraries, database, parasitics and the scenes of every mode

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

source [file dirname [info script]]/kit.tcl
source $::env(FLOW_SETTINGS)
file mkdir $build_dir

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
}

# Each mode at each corner. A group is timed by the ECO's own views of that
# mode, so that the top sees the group it will be built with.
proc mode_view {cell mode corner} {
    set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
    return [file dirname $::build_dir]/$cell/${cell}${suffix}_$corner.lib
}
foreach corner $corners {
    set cell_files($corner) [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
    foreach cell $macro_cells {
        lappend cell_files($corner) $sram_dir/lib/${cell}_[dict get $sram_corner $corner].lib
    }
    foreach file $cell_files($corner) {
        read_liberty $file
    }
    foreach mode $modes {
        foreach cell $block_cells {
            read_liberty [mode_view $cell $mode $corner]
        }
    }
}

proc eco_log {args} {
    puts "eco: [join $args]"
}

source [file dirname [info script]]/eco1_buffers.tcl

# Parasitics as sign-off extracts them (flow/eco1_extract.tcl). Scenes
# exist before the constraints, so that the port budgets find the
# registers' clock arrival at each of them with the parasitics read.
proc load_parasitics {stem} {
    global corners
    foreach corner $corners {
        read_spef -name $corner ${stem}_$corner.spef
    }
}

proc define_mode_scenes {} {
    global modes corners cell_files block_cells
    foreach mode $modes {
        set_mode $mode
        foreach corner $corners {
            set files $cell_files($corner)
            foreach cell $block_cells {
                lappend files [mode_view $cell $mode $corner]
            }
            define_scene ${mode}_$corner -mode $mode -liberty $files -spef $corner
        }
    }
}

# The group is judged at its own port budgets and at the clock pin budget
# of its base flow
proc load_mode_constraints {} {
    global modes
    set ::clock_tree_built 1
    if {[info exists ::clock_pin_budget]} {
        set ::layout_clock_pin_budget $::clock_pin_budget
    }
    foreach mode $modes {
        foreach file [set ::${mode}_sdc] {
            read_sdc -mode $mode $file
        }
    }
    set_mode [lindex $modes 0]
}

# Worst setup and hold of each scene, and the electrical limits
proc timing_summary {label} {
    global modes corners build_dir
    set summary [open $build_dir/${label}_timing.txt w]
    puts $summary [format "%-26s %9s %9s %9s %9s" scene setup_ns tns_ns hold_ns hold_tns_ns]
    foreach mode $modes {
        foreach corner $corners {
            set scene ${mode}_$corner
            set line [format "%-26s %9.3f %9.3f %9.3f %9.3f" $scene \
                [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
                [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
            puts $summary $line
            eco_log $label $line
        }
        set scenes [lmap corner $corners {format %s_%s $mode $corner}]
        report_checks -path_delay max -scenes $scenes -group_path_count 5 -fields {slew capacitance fanout net} -digits 3 \
            > $build_dir/${label}_${mode}_setup.rpt
        report_checks -path_delay min -scenes $scenes -group_path_count 5 -fields {slew capacitance fanout net} -digits 3 \
            > $build_dir/${label}_${mode}_hold.rpt
    }
    set limits [format "slew %.3f capacitance %.4f fanout %.1f" [sta::max_slew_check_slack] \
        [sta::max_capacitance_check_slack] [sta::max_fanout_check_slack]]
    puts $summary "limit slacks: $limits"
    eco_log $label "limit slacks: $limits"
    close $summary
}

proc worst_slacks {} {
    global modes corners
    set setup {}
    set hold {}
    foreach mode $modes {
        foreach corner $corners {
            lappend setup [sta::worst_slack -max -scene ${mode}_$corner]
            lappend hold [sta::worst_slack -min -scene ${mode}_$corner]
        }
    }
    return [list [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
}
