# Parasitics of a finished level at the slow and fast corners

set level $::env(CHECK_LEVEL)
set out_dir $::env(CHECK_OUT)/$level
source flow/kit.tcl
source flow/$level.tcl
set build_root [file dirname [file dirname $::env(CHECK_DEF)]]

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
}
foreach cell $block_cells {
    read_lef $build_root/$cell/$cell.lef
}
read_def $::env(CHECK_DEF)

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $out_dir
write_spef $out_dir/nominal.spef

# The kit's rules hold one nominal set. Sign-off times the slow corner with
# 12% more wire capacitance and the fast one with 12% less, and so do we,
# by the capacitance unit in the file's header.
set channel [open $out_dir/nominal.spef]
set text [read $channel]
close $channel
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $out_dir/nominal.spef"
    }
    set channel [open $out_dir/$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
file delete $out_dir/nominal.spef
puts "check_extract: parasitics of $level in $out_dir"
