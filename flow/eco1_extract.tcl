# Parasitics of a finished level from its DEF, extracted in OpenROAD as
# sign-off extracts them: the kit's rules for one nominal set, the cut
# resistances that sign-off gives the vias, and the capacitance scaled by
# 1.12 at the slow corner and 0.88 at the fast one

source [file dirname [info script]]/kit.tcl
source $::env(FLOW_SETTINGS)
set def $::env(EXTRACT_DEF)
set stem $::env(EXTRACT_STEM)

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
}
foreach lef [split [string trim $::env(EXTRACT_BLOCK_LEFS)]] {
    read_lef $lef
}
read_def $def

set tech [ord::get_db_tech]
foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $name] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $stem.nominal.spef

set channel [open $stem.nominal.spef]
set text [read $channel]
close $channel
file delete $stem.nominal.spef
foreach {corner scale} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
        error "no capacitance unit of 1 PF in $stem.nominal.spef"
    }
    set channel [open ${stem}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
}
puts "extract: [llength [[ord::get_db_block] getNets]] nets of $def"
