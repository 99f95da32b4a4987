# Finished database, netlist and timing on extracted wires

set repair_scenes 1
source [file dirname [info script]]/load.tcl
load_design 9_route
set ::clock_tree_built 1
load_scenes

# The router's antenna repair can leave decap cells, which the kit's
# antenna deck flags on the merged GDS (run antenna-2)
source [file dirname [info script]]/decap_fill.tcl
set swapped [decap_cells_to_fill $fill_cells]
foreach line $swapped {
    puts "finish: decap $line"
}
puts "finish: [llength $swapped] decap cells turned into fill"

global_connect
check_placement
report_wire_length -summary
set antennas [check_antennas -report_file $build_dir/10_final_antennas.rpt]
puts "finish: $antennas antenna violations"

# The database and DEF are written before extraction, which drops the
# router's patches
save_stage 10_final
file copy -force $build_dir/10_final.odb $build_dir/final.odb
file copy -force $build_dir/10_final.def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/10_final.spef
read_spef $build_dir/10_final.spef
report_stage 10_final
