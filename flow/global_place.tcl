# Global placement

source [file dirname [info script]]/load.tcl
load_design 5_power_grid
load_constraints
set_dont_use $dont_use_cells

# Signals on Metal1 to Metal5, with the router's capacity cut as for IHP's
# dense lower layers
set_routing_layers -signal $routing_layers
set_global_routing_layer_adjustment $routing_layers $routing_adjustment

# The registers that capture each group's sub-band stay in a strip along
# that group's east edge, which keeps the group-to-top step to one short cycle
if {$floorplan_style eq "column"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach name $group_instances {
        set group [$block findInst $name]
        set banks {}
        foreach iterm [$group getITerms] {
            if {![string match sub_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                set inst [$load getInst]
                if {$inst ne $group && [[$inst getMaster] isSequential]} {
                    lappend banks $inst
                }
            }
        }
        set box [$group getBBox]
        set region [odb::dbRegion_create $block bank_$name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region [$box xMax] [$box yMin] \
            [expr {[$box xMax] + round($bank_width * $dbu)}] [$box yMax]
        set members [odb::dbGroup_create $region bank_$name]
        foreach inst [lsort -unique $banks] {
            $members addInst $inst
        }
        puts "banks: [llength [lsort -unique $banks]] registers beside $name"
    }
}

set options [list -density $place_density -random_seed $place_seed]
if {$timing_driven} {
    lappend options -timing_driven
}
global_placement {*}$options

if {[info exists scan_chains]} {
    source [file dirname [info script]]/scan_stitch_top.tcl
} elseif {[info exists scan_segments]} {
    source [file dirname [info script]]/scan_stitch.tcl
}

# The placer's own timing repair leaves strings of buffers, on the reset
# nets over twenty deep. They are taken out, and the repair below buffers
# the nets again by load and fanout, timing repair after the clock tree.
# The chains' own cells are kept, since they are dont_touch.
remove_buffers

# A buffer at every port that switches. Inputs under case analysis get none,
# and the scan enable gets its tree from the repair below.
buffer_ports -inputs -outputs

# Buffer the nets that break slew, load and fanout limits, the resets and
# the scan enable above all, then legal sites, so that keep-outs and rows
# can be checked
estimate_parasitics -placement
repair_design {*}[step_options repair_design]
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -group_path_count 10 -format end -digits 3 > $build_dir/6_place_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 > $build_dir/6_place_paths.rpt

save_stage 6_place
write_verilog $build_dir/6_place.v
