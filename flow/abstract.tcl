# Abstract of the placed block, for the level above

source [file dirname [info script]]/load.tcl
load_design 6_place

write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef
