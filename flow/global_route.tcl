# Global route, repair on its wires, antenna diodes and fill

set repair_scenes 1
source [file dirname [info script]]/load.tcl
load_design 7_cts
set ::clock_tree_built 1
load_scenes
set_dont_use $dont_use_cells
set_routing_layers -signal $routing_layers

# Capacity per layer: Metal2 is crowded by the cells' pins and Metal3 by the
# pin accesses from below, so both give up more than the upper layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/8_grt_congestion.rpt -verbose
report_wire_length -summary

# Repair on the routes' parasitics, then the touched nets are routed again
estimate_parasitics -global_routing
report_stage 8_grt_before_repair
global_route -start_incremental
repair_design {*}[step_options repair_design]
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# Block pins whose abstract gives their antenna figures (gate area behind an
# input, diffusion behind an output) are judged by the antenna repair below
# like any cell pin. A pin without them hides its gates or its driver from
# the router, so its net gets a diode beside the pin (input) or beside every
# gate it drives (output).
proc carries_antenna_figures {iterm} {
    set mterm [$iterm getMTerm]
    if {[$iterm isInputSignal]} {
        set model [$mterm getDefaultAntennaModel]
        return [expr {$model ne "NULL" && [llength [$model getGateArea]] > 0}]
    }
    return [expr {[llength [$mterm getDiffArea]] > 0}]
}

if {[llength $block_cells]} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $antenna_cell]
    set diodes 0
    set judged 0
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $block_cells} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            if {[carries_antenna_figures $iterm]} {
                incr judged
                continue
            }
            set places {}
            if {[$iterm isInputSignal]} {
                lappend places [$iterm getBBox]
            } else {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                        lappend places [$load getBBox]
                    }
                }
            }
            # The fanout trees' nets are kept from repair, not from diodes
            set guarded [$net isDoNotTouch]
            $net setDoNotTouch 0
            foreach place $places {
                set x [$place xMin]
                set y [$place yMin]
                set cell [odb::dbInst_create $block $diode edge_antenna_$diodes]
                [$cell findITerm A] connect $net
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
                incr diodes
            }
            $net setDoNotTouch $guarded
        }
    }
    global_connect
    detailed_placement
    global_route -end_incremental
    puts "antennas: $diodes diodes at the edges of [join $block_cells], $judged block pins judged by their figures"
}

# Antenna diodes, then legal sites again for them
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $build_dir/8_grt_antennas.rpt

# Fill before detailed routing, so that the router sees every cell
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
report_stage 8_grt
write_guides $build_dir/8_grt.guide
save_stage 8_grt
