# Abstract and parasitics of a finished level, for the level above and for
# integration

source [file dirname [info script]]/load.tcl
load_design 10_final

write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef.new

# The kit's rules hold one nominal set. As in the project's flat timing, the
# slow corner gets 12% more wire capacitance and the fast one 12% less, by
# the capacitance unit in the file's header.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${design_top}_nominal.spef
set channel [open $build_dir/${design_top}_nominal.spef]
set text [read $channel]
close $channel
foreach {scene_corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $build_dir/${design_top}_nominal.spef"
    }
    set channel [open $build_dir/${design_top}_$scene_corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $build_dir/${design_top}_nominal.spef

# The abstract's antenna figures must follow this layout, because the level
# above repairs its antennas by them. Pins that the abstract leaves without
# get them here, and the abstract keeps its name only once all agree.
source [file dirname [info script]]/abstract_antennas.tcl
set added [add_antenna_figures $build_dir/$design_top.lef.new]
puts "abstract: antenna figures of $added pins added from the layout"
source [file dirname [info script]]/../scripts/check_abstract_antennas.tcl
check_abstract_antennas $build_dir/$design_top.lef.new $build_dir/${design_top}_antennas.txt
file rename -force $build_dir/$design_top.lef.new $build_dir/$design_top.lef
