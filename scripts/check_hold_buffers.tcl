# Area of a level's hold repair, by the clock of the endpoints it serves and
# by the kind of path

set check_name check_hold_buffers
source scripts/check_common.tcl
load_level $modes [list $slow_corner $fast_corner]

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

# Breakdown by domain and kind of path. Each cell counts once, for the path
# of least hold slack through it at either corner. A path that is timed in
# both modes between the same pins counts in func, under its capture clock.
# A scan link counts in shift wherever it is found, since only shift uses
# it, and so does a crossing between functional domains, whose hold only
# shift times.
set corners [list $slow_corner $fast_corner]
set kinds {"macro inputs" "port registers" "crossings timed in shift" "scan links and lockup latches" "other"}
set domains {clk_core clk_mod clk_ncr "scan_clk (shift)"}
set shift_kinds {"scan links and lockup latches" "crossings timed in shift"}

proc part_of {name} {
    if {$::level ne "sfb_top"} {
        return $::level
    }
    foreach instance $::group_instances {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

# A path's ends are pins or ports, and only a pin's name holds a slash
proc is_port {object} {
    return [expr {[string first / [get_full_name $object]] < 0}]
}

# Functional clocks at the two ends of a path, from the setup path between
# the same pins in func, which the crossings' maximum delays keep timed
proc functional_clocks {start end} {
    set from [expr {[is_port $start] ? [list -from $start] : [list -through $start]}]
    set path [lindex [find_timing_paths -path_delay max {*}$from -to $end \
        -scenes func_$::slow_corner -group_path_count 1] 0]
    if {$path eq ""} {
        return {}
    }
    return [list [get_name [get_property $path startpoint_clock]] [get_name [get_property $path endpoint_clock]]]
}

proc path_kind {start end mode} {
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set end_cell ""
    if {![is_port $end]} {
        set end_cell [get_cells -of_objects $end]
    }

    if {[is_port $start] && [string match scan_in* $start_name]
        || [is_port $end] && [string match scan_out* $end_name]
        || [get_name $end] eq "SCD"
        || ($end_cell ne "" && [string match scan_lockup_* [get_name $end_cell]])} {
        return "scan links and lockup latches"
    }
    if {$end_cell ne "" && [get_name [get_property $end_cell liberty_cell]] in $::memories} {
        return "macro inputs"
    }
    if {[is_port $start] || [is_port $end] || [part_of $start_name] ne [part_of $end_name]} {
        return "port registers"
    }
    if {$mode eq "shift"} {
        set clocks [functional_clocks $start $end]
        if {[llength $clocks] == 2 && [lindex $clocks 0] ne [lindex $clocks 1]} {
            return "crossings timed in shift"
        }
    }
    return other
}

# The worst paths through a cell's output to distinct endpoints in one mode,
# at both corners, as {slack kind capture_clock mode start end}, least slack
# first
proc paths_through {out mode} {
    set found {}
    foreach corner $::corners {
        foreach path [find_timing_paths -path_delay min -through $out -scenes ${mode}_$corner \
            -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
            set start [get_property $path startpoint]
            set end [get_property $path endpoint]
            lappend found [list [get_property $path slack] [path_kind $start $end $mode] \
                [get_name [get_property $path endpoint_clock]] $mode [get_full_name $start] [get_full_name $end]]
        }
    }
    return [lsort -real -index 0 $found]
}

foreach domain [concat $domains [list "no timed path"]] {
    foreach kind [concat $kinds [list "no timed path"]] {
        set tally($domain,$kind) {0 0.0}
    }
}
set list_file [file rootname $report_file]_cells.txt
set listing [open $list_file w]
puts $listing [format "%-28s %-22s %8s %-18s %-30s %8s  %s" cell master "area" domain kind "slack" "start -> end"]
set shared 0
foreach record $hold_cells {
    lassign $record out inserted area
    set func_paths [paths_through $out func]
    set shift_paths [paths_through $out shift]
    set func_worst [lindex $func_paths 0]
    set shift_worst [lindex $shift_paths 0]

    set worst $func_worst
    if {![llength $func_worst] || [llength $shift_worst] && [lindex $shift_worst 1] in $shift_kinds
        && [lindex $shift_worst 0] < [lindex $func_worst 0]} {
        set worst $shift_worst
    }
    if {![llength $worst]} {
        set domain "no timed path"
        set kind "no timed path"
        set worst {{} {} {} {} {} {}}
    } else {
        lassign $worst slack kind clock mode
        set domain $clock
        if {$mode eq "shift" || $kind in $shift_kinds} {
            set domain "scan_clk (shift)"
        }
    }
    if {[llength [lsort -unique [lmap path [concat $func_paths $shift_paths] {lindex $path 1}]]] > 1} {
        incr shared
    }
    if {![info exists tally($domain,$kind)]} {
        cannot_run kinds "hold cell on [get_full_name $out] serves $domain, which no column of the table holds"
    }
    lassign $tally($domain,$kind) count sum
    set tally($domain,$kind) [list [incr count] [expr {$sum + $area}]]
    set cell [get_cells -of_objects $out]
    puts $listing [format "%-28s %-22s %8.1f %-18s %-30s %8s  %s -> %s" [get_full_name $cell] \
        [get_name [get_property $cell liberty_cell]] $area $domain $kind [lindex $worst 0] [lindex $worst 4] [lindex $worst 5]]
}
close $listing

# Rows by kind, columns by domain; a clock that the level lacks and a row of
# no cells are left out. The table also goes to a file for the documents,
# and every cell with its worst path to a list.
set_mode func
set used_domains [lmap domain [concat $domains [list "no timed path"]] {
    set total 0
    foreach kind [concat $kinds [list "no timed path"]] {
        incr total [lindex $tally($domain,$kind) 0]
    }
    expr {$total || [llength [get_clocks -quiet [lindex $domain 0]]] || $domain eq "scan_clk (shift)" ? $domain : [continue]}
}]
set used_kinds [lmap kind [concat $kinds [list "no timed path"]] {
    set total 0
    foreach domain $used_domains {
        incr total [lindex $tally($domain,$kind) 0]
    }
    expr {$total || $kind in $kinds ? $kind : [continue]}
}]

set table_file [file rootname $report_file]_cells.rst
set table [open $table_file w]
puts $table ".. list-table:: Hold cells of $level by capture domain and kind of path\n   :header-rows: 1\n"
puts $table "   * - Kind of path"
foreach domain $used_domains {
    puts $table "     - $domain"
}
puts $table "     - Cells\n     - Area (um2)\n     - Share (%)"
say [format "%-30s %s %6s %10s %8s" "kind of path" [join [lmap domain $used_domains {format %9s [lindex $domain 0]}] " "] cells "area um2" "share %"]

set column_areas {}
foreach kind [concat $used_kinds [list total]] {
    set counts {}
    set row_count 0
    set row_area 0.0
    foreach domain $used_domains {
        if {$kind eq "total"} {
            set count 0
            set sum 0.0
            foreach each $used_kinds {
                lassign $tally($domain,$each) one area
                incr count $one
                set sum [expr {$sum + $area}]
            }
            lappend column_areas $sum
        } else {
            lassign $tally($domain,$kind) count sum
        }
        lappend counts $count
        incr row_count $count
        set row_area [expr {$row_area + $sum}]
    }
    set row_share [expr {100.0 * $row_area / $cell_area}]
    say [format "%-30s %s %6d %10.1f %8.2f" $kind [join [lmap count $counts {format %9d $count}] " "] $row_count $row_area $row_share]
    set label [expr {$kind eq "total" ? "**total**" : $kind}]
    puts $table "   * - $label"
    foreach count $counts {
        puts $table "     - $count"
    }
    puts $table [format "     - %d\n     - %.1f\n     - %.2f" $row_count $row_area $row_share]
}
puts $table "   * - share of the domain (%)"
say [format "%-30s %s" "share of the domain %" [join [lmap area $column_areas {format %9.2f [expr {100.0 * $area / $cell_area}]}] " "]]
foreach area $column_areas {
    puts $table [format "     - %.2f" [expr {100.0 * $area / $cell_area}]]
}
puts $table "     -\n     -\n     -"
close $table
say [format "%d of %d hold cells also have paths of another kind among their worst endpoints" $shared [llength $hold_cells]]

finish
