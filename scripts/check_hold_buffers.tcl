# Area of a level's hold repair, by the clock of the endpoints it serves

set check_name check_hold_buffers
source scripts/check_common.tcl
load_level $modes [list $slow_corner]

# The repair names the cells that it inserts hold<N>. It also turns some
# port buffers into delay cells, which count here in full, since no other
# step puts a delay cell on a data path; those in a clock tree pad its root.
set delay_cells sg13g2_dlygate*
set_mode func
set cell_area 0.0
set hold_cells {}
foreach inst [get_cells *] {
    set name [get_full_name $inst]
    if {[get_property $inst is_hierarchical]
        || ($level eq "sfb_top" && [regexp {^([^/]+)/} $name -> owner] && $owner in $group_instances)} {
        continue
    }
    set lib_cell [get_property $inst liberty_cell]
    set master [get_name $lib_cell]
    if {$master in $memories} {
        continue
    }
    set area [get_property $lib_cell area]
    set cell_area [expr {$cell_area + $area}]
    set inserted [regexp {^hold[0-9]+$} $name]
    if {!$inserted && ![string match $delay_cells $master]} {
        continue
    }
    set out [get_pins -of_objects $inst -filter "direction == output"]
    if {!$inserted && [llength [get_property $out clocks]]} {
        continue
    }
    lappend hold_cells [list $out $inserted $area]
}
if {$cell_area == 0.0} {
    cannot_run cells "no standard cells found in $level"
}

# Each cell goes to the capture clock of the worst hold path through it in
# the functional mode, or in shift where only scan paths pass it
set counts {}
set areas {}
set inserted_count 0
foreach record $hold_cells {
    lassign $record out inserted area
    incr inserted_count $inserted
    set domain "no timed path"
    foreach mode $modes {
        set path [lindex [find_timing_paths -path_delay min -through $out -scenes ${mode}_$slow_corner \
            -group_path_count 1 -sort_by_slack] 0]
        if {$path ne ""} {
            set domain [get_name [get_property $path endpoint_clock]]
            if {$mode ne [lindex $modes 0]} {
                append domain " ($mode only)"
            }
            break
        }
    }
    dict incr counts $domain
    if {![dict exists $areas $domain]} {
        dict set areas $domain 0.0
    }
    dict set areas $domain [expr {[dict get $areas $domain] + $area}]
}

set hold_area 0.0
say [format "%-24s %6s %10s %8s" "endpoint clock" cells "area um2" "share %"]
foreach domain [lsort [dict keys $counts]] {
    set area [dict get $areas $domain]
    set hold_area [expr {$hold_area + $area}]
    say [format "%-24s %6d %10.1f %8.2f" $domain [dict get $counts $domain] $area [expr {100.0 * $area / $cell_area}]]
}
say [format "%-24s %6d %10.1f %8.2f" total [llength $hold_cells] $hold_area [expr {100.0 * $hold_area / $cell_area}]]

set share [expr {100.0 * $hold_area / $cell_area}]
judge hold_share/$level [expr {$share <= $limit(hold_share_pct)}] \
    [format "%.2f%% of %.0f um2 of standard cells (at most %g%%), %d inserted cells and %d resized into delay cells" \
        $share $cell_area $limit(hold_share_pct) $inserted_count [expr {[llength $hold_cells] - $inserted_count}]]

finish
