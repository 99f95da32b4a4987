# Abstract of the finished block, for the level above

source [file dirname [info script]]/load.tcl
load_design 10_final

write_abstract_lef -bloat_occupied_layers $build_dir/$design_top.lef
