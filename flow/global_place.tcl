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
set block [ord::get_db_block]
if {$floorplan_style eq "column"} {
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

    # The registers that drive the east pins stay in a strip along those
    # pins, so that the outside's share of the cycle is not spent crossing
    # the die from where their inputs come
    set registers {}
    set pins_lo {}
    set pins_hi {}
    foreach pattern $pins_east {
        foreach port [get_ports -quiet $pattern] {
            set bterm [$block findBTerm [get_full_name $port]]
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend pins_lo [$box yMin]
                    lappend pins_hi [$box yMax]
                }
            }
            set net [$bterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
                    lappend registers [$iterm getInst]
                }
            }
        }
    }
    set core [$block getCoreArea]
    set region [odb::dbRegion_create $block port_registers_east]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$core xMax] - round($port_register_width * $dbu)}] \
        [expr {max([$core yMin], [tcl::mathfunc::min {*}$pins_lo] - round($port_register_width * $dbu))}] \
        [$core xMax] \
        [expr {min([$core yMax], [tcl::mathfunc::max {*}$pins_hi] + round($port_register_width * $dbu))}]
    set members [odb::dbGroup_create $region port_registers_east]
    foreach inst [lsort -unique $registers] {
        $members addInst $inst
    }
    puts "ports: [llength [lsort -unique $registers]] registers beside the east pins"
}

set options [list -density $place_density -random_seed $place_seed]
if {$timing_driven} {
    lappend options -timing_driven
}
# The placer's timing repair would string buffers and inverter pairs on the
# test enables and the synchronized resets, which get trees of their own
# below
set tree_nets {}
if {[info exists enable_ports]} {
    foreach port $enable_ports {
        lappend tree_nets [[$block findBTerm $port] getNet]
    }
    foreach driver $reset_tree_drivers {
        lappend tree_nets [[[$block findInst $driver] findITerm X] getNet]
    }
}
foreach net $tree_nets {
    $net setDoNotTouch 1
}
global_placement {*}$options
foreach net $tree_nets {
    $net setDoNotTouch 0
}

if {[info exists scan_chains]} {
    source [file dirname [info script]]/scan_stitch_top.tcl
} elseif {[info exists scan_segments]} {
    source [file dirname [info script]]/scan_stitch.tcl
}

# The placer's own timing repair leaves strings of buffers. They are taken
# out, and the repair below buffers the nets again by load and fanout,
# timing repair after the clock tree. The chains' own cells are kept, since
# they are dont_touch.
remove_buffers

# A buffer at every port that switches. Inputs under case analysis get none.
buffer_ports -inputs -outputs

# Trees for the test enables and resets, which repair then leaves alone
if {[info exists enable_ports]} {
    source [file dirname [info script]]/fanout_trees.tcl
}

# Buffer the nets that break slew, load and fanout limits, then legal
# sites, so that keep-outs and rows can be checked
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
