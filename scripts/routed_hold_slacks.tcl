# Hold slack of every endpoint of a routed top at the fast corner, in both
# modes, on wires extracted as the routed hold repair extracts them

set repair_scenes 1
source flow/load.tcl

set database $build_dir/10_final.odb
if {[info exists ::env(HOLD_DATABASE)]} {
    set database $::env(HOLD_DATABASE)
}
set out_file $build_dir/routed_hold_slacks.tsv
if {[info exists ::env(HOLD_SLACKS)]} {
    set out_file $::env(HOLD_SLACKS)
}
set fast_corner fast_1p32V_m40C

read_db $database
set ::clock_tree_built 1
load_scenes
routed_extraction

# One row an endpoint, its worst path, as the sign-off's timing lists them
file mkdir [file dirname $out_file]
set out [open $out_file w]
puts $out [join {mode role slack_ns endpoint startpoint capture_clock} \t]
foreach mode $modes {
    set_mode $mode
    set count 0
    foreach end [sta::find_timing_paths -path_delay min -scenes ${mode}_$fast_corner \
        -group_path_count 10000000 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "" : [get_name $clock]}]
        puts $out [join [list $mode [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
            [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]] $clock_name] \t]
        incr count
    }
    puts "routed_hold_slacks: $mode, $count endpoints"
    if {$count == 0} {
        close $out
        file delete $out_file
        error "routed_hold_slacks: no hold endpoint found in $mode"
    }
}
close $out
puts "routed_hold_slacks: wrote $out_file"
