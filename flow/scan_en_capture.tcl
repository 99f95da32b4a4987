# The scan enable's own paths in capture: worst setup and hold from scan_en
# at one corner (FLOW_CORNER), on the ECO's routed database and sign-off's
# parasitics, with the groups by their ECO capture views. One corner is
# loaded, as sign-off times each corner alone. Writes
# scan_en_capture_CORNER.rpt in the level's ECO folder.

source [file dirname [info script]]/eco1_load.tcl
set modes {capture}
set corners [list $::env(FLOW_CORNER)]
read_db $build_dir/10_final.odb
load_parasitics $build_dir/routed
define_mode_scenes
load_mode_constraints

set scene capture_$::env(FLOW_CORNER)
set ports [get_ports scan_en]
if {![llength $ports]} {
    error "scan_en_capture: no port scan_en"
}
set report $build_dir/scan_en_capture_$::env(FLOW_CORNER).rpt
set channel [open $report w]
foreach kind {max min} {
    set paths [find_timing_paths -from $ports -path_delay $kind -scenes $scene -group_path_count 1]
    if {![llength $paths]} {
        close $channel
        error "scan_en_capture: no $kind path from scan_en at $scene"
    }
    set path [lindex $paths 0]
    set line [format "%s %s: slack %.3f ns, %s" $scene $kind [get_property $path slack] \
        [get_full_name [get_property $path endpoint]]]
    puts $channel $line
    puts "scan_en_capture: $line"
}
close $channel
report_checks -from $ports -path_delay min -scenes $scene -fields {slew net} -digits 3 >> $report
