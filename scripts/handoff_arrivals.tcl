# Reference registers of a finished level's port budgets, one mode and corner

set level $::env(HANDOFF_LEVEL)
set build_dir $::env(HANDOFF_BUILD)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set output $::env(HANDOFF_OUTPUT)
set_thread_count $::env(HANDOFF_THREADS)

source flow/kit.tcl
source $::env(HANDOFF_SETTINGS)
source scripts/port_slacks.tcl

# Blocks are timed by their views of the same mode
proc view_name {cell} {
    if {$::mode eq "func"} {
        return ${cell}_$::corner
    }
    return ${cell}_${::mode}_$::corner
}

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
}
foreach cell $block_cells {
    read_lef [file dirname $build_dir]/$cell/$cell.lef
}

read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach cell $macro_cells {
    read_liberty $sram_dir/lib/${cell}_[dict get $sram_corner $corner].lib
}
foreach cell $block_cells {
    read_liberty [file dirname $build_dir]/$cell/[view_name $cell].lib
}

# The routed DEF, since this timer can't read the layout tool's database
read_def $build_dir/final.def
read_spef $build_dir/${design_top}_$corner.spef

set clock_tree_built 1
foreach file [set ${mode}_sdc] {
    read_sdc $file
}

# The helper records every register that it handed out as a reference.
# The timer counts a -max budget from that register's late arrival and a
# -min budget from its early one, and a -clock_fall budget from the arrival
# of the falling edge, so all four are kept, each from its own edge.
set channel [open $output.arrivals w]
if {![array exists ::clock_arrival::chosen]} {
    error "no port budget of $level in $mode took a reference register"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    if {![regexp {^([^,]+),(.+)$} $key -> clock label]} {
        error "unexpected reference $key"
    }
    set pin $::clock_arrival::chosen($key)
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set edges [lmap edge [[lindex [get_clocks $clock] 0] waveform] {sta::time_sta_ui $edge}]
    set number {([0-9.eE+-]+)}
    if {![regexp "\\($clock \\^\\) r $number:$number" $text -> rise_early rise_late]
        || ![regexp "\\($clock v\\) r \[-:\]+ f $number:$number" $text -> fall_early fall_late]} {
        error "no arrival of both edges of $clock at $label:\n$text"
    }
    lassign $edges rise fall
    set arrivals [list [expr {$rise_early - $rise}] [expr {$rise_late - $rise}] \
        [expr {$fall_early - $fall}] [expr {$fall_late - $fall}]]
    set mean [mean_clock_arrival $clock]
    puts $channel [list $clock $label $mean {*}$arrivals]
    puts "reference $clock $label mean $mean rise and fall, early and late: $arrivals"
}
close $channel

write_port_slacks $output.slacks
