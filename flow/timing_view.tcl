# Timing view of the finished block at one corner

source [file dirname [info script]]/load.tcl
load_design 10_final

# Without the port drivers, which the view would otherwise count into every
# arc; the level above times its own drivers
set text {}
foreach file $func_sdc {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            append text $line \n
        }
    }
    close $channel
}
set view_sdc $build_dir/timing_view_$corner.sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

# Port budgets and arcs follow the built tree
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/timing_view_$corner.spef
read_spef $build_dir/timing_view_$corner.spef

write_timing_model -library_name ${design_top}_$corner $build_dir/${design_top}_$corner.lib
