# Timing view of a finished level, at one corner and in one mode

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set corner $::env(FLOW_CORNER)
set mode $::env(FLOW_MODE)
set_thread_count $::env(FLOW_THREADS)

source [file dirname [info script]]/kit.tcl
source $::env(FLOW_SETTINGS)

# The functional views keep the names that the layout stages and sign-off
# read; the others carry their mode
proc view_name {cell} {
    if {$::mode eq "func"} {
        return ${cell}_$::corner
    }
    return ${cell}_${::mode}_$::corner
}

# This corner's libraries alone, and the blocks' views of the same mode, so
# that the top's shift view times its groups by their scan arcs
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach cell $macro_cells {
    read_liberty $sram_dir/lib/${cell}_[dict get $sram_corner $corner].lib
}
foreach cell $block_cells {
    read_liberty [file dirname $build_dir]/$cell/[view_name $cell].lib
}
read_db $build_dir/10_final.odb
read_spef $build_dir/${design_top}_$corner.spef

# Without the port drivers, which the view would otherwise count into every
# arc; the level above times its own drivers
set text {}
foreach file [set ${mode}_sdc] {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            append text $line \n
        }
    }
    close $channel
}
set view_sdc $build_dir/[view_name timing_view].sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel

# Port budgets and arcs follow the built tree
set ::clock_tree_built 1
read_sdc $view_sdc

# The group's shift mode creates one clock on both clock pins. The model
# would relate every arc to the first pin and give the clk_mod tree's
# outputs about 0.5 ns too much, so each further pin gets a clock of its own
# with the same waveform, and each arc then names the pin whose tree it
# follows.
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] < 2} {
        continue
    }
    set name [get_name $clock]
    set period [get_property $clock period]
    set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    create_clock -name $name -period $period -waveform $waveform [lindex $sources 0]
    foreach source [lrange $sources 1 end] {
        create_clock -name ${name}_[get_full_name $source] -period $period -waveform $waveform -add $source
    }
    set_propagated_clock [all_clocks]
}

write_timing_model -library_name [view_name $design_top] $build_dir/[view_name $design_top].lib
