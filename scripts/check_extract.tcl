# Parasitics of a finished level at the slow and fast corners, extracted as
# sign-off extracts them: the same extraction as the ECO's
# (flow/eco1_extract.tcl: the kit's rules, sign-off's via resistances, and
# the capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
# one). The typical corner's file is not kept.

set level $::env(CHECK_LEVEL)
set out_dir $::env(CHECK_OUT)/$level
source flow/kit.tcl
source flow/$level.tcl
set build_root [file dirname [file dirname $::env(CHECK_DEF)]]

set block_lefs {}
foreach cell $block_cells {
    lappend block_lefs $build_root/$cell/$cell.lef
}
file mkdir $out_dir
set ::env(FLOW_SETTINGS) flow/$level.tcl
set ::env(EXTRACT_DEF) $::env(CHECK_DEF)
set ::env(EXTRACT_STEM) $out_dir/extract
set ::env(EXTRACT_BLOCK_LEFS) [join $block_lefs]
source flow/eco1_extract.tcl

foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    file rename -force $out_dir/extract_$corner.spef $out_dir/$corner.spef
}
file delete $out_dir/extract_typ_1p20V_25C.spef
puts "check_extract: parasitics of $level in $out_dir"
