# Timing views of a level against its flat timing, at every corner in each mode

set check_name check_views
source scripts/check_common.tcl

# A view may differ from the flat figure by 10 ps on any boundary path, a
# tenth of the hold margin and a fifth of the setup margin that repair keeps
# at both levels, so that a view's error alone cannot use up the margin at a
# group pin. The views that are right differ by 4 ps at most; a view of the
# wrong corner or one written from nominal wires differs by 50 ps and more.
set limit(view_slack_ns) 0.010

set view_dir $build_root/$level
if {[info exists ::env(CHECK_VIEWS)]} {
    set view_dir $::env(CHECK_VIEWS)
}

proc view_file {cell mode corner {folder ""}} {
    if {$folder eq ""} {
        set folder $::build_root/$cell
    }
    if {$mode eq "func"} {
        return $folder/${cell}_$corner.lib
    }
    return $folder/${cell}_${mode}_$corner.lib
}

# Worst setup and hold slack from each input and to each output, and whether
# the worst path is a latency-free bound (a raw reset) rather than a clocked
# check
proc boundary_figures {} {
    set figures {}
    foreach {option ports} [list -from [all_inputs -no_clocks] -to [all_outputs]] {
        foreach port $ports {
            foreach delay {max min} {
                set path [lindex [find_timing_paths $option $port -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
                if {$path eq "" || [$path is_unconstrained]} {
                    continue
                }
                set kind [expr {[$path is_path_delay] ? "bound" : "clocked"}]
                dict set figures [get_full_name $port]/$delay [list [get_property $path slack] $kind]
            }
        }
    }
    return $figures
}

# Port budgets count from the clock edge at the port on both sides, not from
# the registers' mean arrival, which the view has no registers to give
proc read_constraints {mode} {
    set ::clock_tree_built 0
    foreach file [set ::${mode}_sdc] {
        read_sdc $file
    }
    set_propagated_clock [all_clocks]
}

# One mode at one corner, in a session of its own: the level's netlist with
# its parasitics (a top with its groups by their views), then the level's
# view alone inside a wrapper with the same ports and constraints
proc check_part {mode corner} {
    global level design_top build_root view_dir report_file platform_dir sram_dir sram_corner
    global memories block_cells limit

    set netlist $build_root/$level/final.v
    set parasitics $build_root/$level/${design_top}_$corner.spef
    set view [view_file $design_top $mode $corner $view_dir]
    require $netlist "the netlist of $level"
    require $parasitics "the parasitics of $level at $corner"
    require $view "the $mode view of $level at $corner"

    read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
    foreach cell $memories {
        read_liberty $sram_dir/lib/${cell}_[dict get $sram_corner $corner].lib
    }
    foreach cell $block_cells {
        set block_view [view_file $cell $mode $corner]
        require $block_view "the $mode view of $cell at $corner"
        read_liberty $block_view
    }
    read_verilog $netlist
    link_design $design_top
    read_constraints $mode
    read_spef $parasitics
    check_annotation
    set flat [boundary_figures]

    # The view's cell is renamed in a copy, since the netlist's module holds
    # its name
    set channel [open $view]
    set text [read $channel]
    close $channel
    if {![regsub "cell \\(\"$design_top\"\\)" $text "cell (\"${design_top}_view\")" text]
        || ![regsub {library \(([^)]*)\)} $text {library (\1_check)} text]} {
        cannot_run views "$view holds no library with a cell $design_top"
    }
    set part_dir [file dirname $report_file]
    set view_copy $part_dir/${design_top}_view_${mode}_$corner.lib
    set channel [open $view_copy w]
    puts -nonewline $channel $text
    close $channel
    read_liberty $view_copy

    # Wrapper with the netlist's own port declarations
    set names {}
    set declarations {}
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s*(\[[0-9]+:[0-9]+\])?\s*(\S+);} $line -> direction range name]} {
            lappend names $name
            lappend declarations $line
        } elseif {[llength $names] && [regexp {^\s*wire\s} $line]} {
            break
        }
    }
    close $channel
    if {![llength $names]} {
        cannot_run views "no port declarations in $netlist"
    }
    set wrapper $part_dir/${design_top}_view_${mode}_$corner.v
    set channel [open $wrapper w]
    puts $channel "module ${design_top}_wrapper ([join $names {, }]);"
    puts $channel [join $declarations \n]
    puts $channel " ${design_top}_view u_view ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design_top}_wrapper
    read_constraints $mode
    set viewed [boundary_figures]

    # Every figure of one side on the other, then the largest difference
    set one_sided {}
    dict for {key figure} $flat {
        if {![dict exists $viewed $key]} {
            lappend one_sided "$key only flat"
        }
    }
    dict for {key figure} $viewed {
        if {![dict exists $flat $key]} {
            lappend one_sided "$key only in the view"
        }
    }
    set text [format "%d figures on both sides" [dict size $flat]]
    if {[llength $one_sided]} {
        append text [format ", %d on one side: %s" [llength $one_sided] [join [lrange $one_sided 0 3] {, }]]
    }
    judge arcs/$mode/$corner [expr {![llength $one_sided] && [dict size $flat]}] $text

    set worst {clocked {0 ""} bound {0 ""}}
    set bounds {}
    dict for {key figure} $flat {
        if {![dict exists $viewed $key]} {
            continue
        }
        lassign $figure slack kind
        set difference [expr {[lindex [dict get $viewed $key] 0] - $slack}]
        if {$kind eq "bound"} {
            lappend bounds $key
        }
        if {abs($difference) >= abs([lindex [dict get $worst $kind] 0])} {
            dict set worst $kind [list $difference $key]
        }
    }
    lassign [dict get $worst clocked] difference key
    judge paths/$mode/$corner [expr {$key ne "" && abs($difference) <= $limit(view_slack_ns)}] \
        [format "largest difference %+.4f ns at %s (view's slack less the flat one), at most %.3f" $difference $key $limit(view_slack_ns)]
    if {[llength $bounds]} {
        lassign [dict get $worst bound] difference key
        note bounds/$mode/$corner [format "%s end under a latency-free max delay, which the view gives as a check against the clock pin with the block's own insertion counted (%+.4f ns at %s). Not judged, since only flat timing of the level above can time them." \
            [join [lsort -unique [lmap bound $bounds {lindex [split $bound /] 0}]] {, }] $difference $key]
    }
}

if {[info exists ::env(CHECK_VIEWS_PART)]} {
    check_part {*}$::env(CHECK_VIEWS_PART)
    finish
}

# Each mode and corner in a session of its own, which may take ten minutes;
# this one gathers their items
set part_dir [file rootname $report_file]_parts
file mkdir $part_dir
set threads [thread_count]
foreach mode $modes {
    foreach corner $corners {
        set part $part_dir/${mode}_$corner
        set ::env(CHECK_VIEWS_PART) [list $mode $corner]
        set ::env(CHECK_REPORT) $part.txt
        file delete $part.txt
        catch {exec timeout 600 [info nameofexecutable] -exit -no_splash -threads $threads [info script] >& $part.log}
        set lines {}
        if {[file exists $part.txt]} {
            set channel [open $part.txt]
            set lines [split [string trim [read $channel]] \n]
            close $channel
        }
        if {![regexp {^check_views: [0-9]+ passed, [0-9]+ failed$} [lindex $lines end]]} {
            judge run/$mode/$corner 0 "the session stopped before its summary ($part.log)"
            continue
        }
        foreach line [lrange $lines 0 end-1] {
            if {[regexp {^(PASS|FAIL) ([^:]+): (.*)$} $line -> verdict name text]} {
                if {![string match */* $name]} {
                    append name /$mode/$corner
                }
                judge $name [expr {$verdict eq "PASS"}] $text
            } elseif {[regexp {^note ([^:]+): (.*)$} $line -> name text]} {
                note $name $text
            } else {
                judge run/$mode/$corner 0 "unread line in $part.txt: $line"
            }
        }
    }
}
unset ::env(CHECK_VIEWS_PART)
finish
