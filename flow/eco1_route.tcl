# ECO eco1, second step: the chosen changes on the routed database, less
# those that the check restored, the touched nets routed again, antennas
# repaired and the gaps filled

source [file dirname [info script]]/eco1_load.tcl
read_db $::env(ECO_BASE)/10_final.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set restored {}
if {[file exists $build_dir/restored.txt]} {
    set channel [open $build_dir/restored.txt]
    foreach name [split [string trim [read $channel]] \n] {
        dict set restored $name 1
    }
    close $channel
}

# Changes in the order they were chosen. A removed buffer's loads join its
# input net, whose wires are then drawn anew.
set touched {}
set removed {}
set resized 0
global_route -start_incremental
set channel [open $build_dir/changes.tcl]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line move name target
    if {[dict exists $restored $name]} {
        eco_log "restored: $name"
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the start database"
    }
    switch $move {
        resize {
            replace_cell [get_cells $name] $target
            incr resized
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
        remove {
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm X] getNet]
            set names [list [$input getName] [$output getName]]
            remove_one_buffer $name
            foreach net_name $names {
                if {[$block findNet $net_name] ne "NULL"} {
                    dict set touched $net_name 1
                    lappend removed $name $net_name
                }
            }
        }
        default {
            error "eco: unknown change $line"
        }
    }
}
close $channel
set channel [open $build_dir/removed_nets.txt w]
foreach {name net_name} $removed {
    puts $channel "$name $net_name"
}
close $channel

foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
eco_log "applied: $resized resized, [expr {[llength $removed] / 2}] removed, [dict size $touched] nets to route"
global_route -end_incremental
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# Antennas: a layer change first, then diodes in the free sites, with every
# other cell locked where it stands
proc lock_cells {} {
    set kept {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set kept [$inst getName] [$inst getPlacementStatus]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    return $kept
}
proc unlock_cells {kept} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $kept $name]} {
            $inst setPlacementStatus [dict get $kept $name]
        }
    }
}
for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set violations [check_antennas -report_file $build_dir/antennas.rpt]
    eco_log "antennas: $violations violations at check $round"
    if {$violations == 0} {
        break
    }
    if {$round == 1} {
        repair_antennas $antenna_cell -ratio_margin $antenna_margin -jumper_only
    } else {
        set kept [lock_cells]
        repair_antennas $antenna_cell -ratio_margin $antenna_margin -diode_only
        detailed_placement
        unlock_cells $kept
        global_connect
    }
    detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1
}
set violations [check_antennas -report_file $build_dir/antennas.rpt]
eco_log "antennas: $violations violations at the end"

# Decap cells out, as in the base flow's finish
source [file dirname [info script]]/decap_fill.tcl
set swapped [decap_cells_to_fill $fill_cells]
foreach line $swapped {
    eco_log "decap: $line"
}
eco_log "decap: [llength $swapped] decap cells turned into fill"

# Fill in the gaps that smaller and removed cells left
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
report_wire_length -summary

write_db $build_dir/10_final.odb
write_def $build_dir/10_final.def
file copy -force $build_dir/10_final.odb $build_dir/final.odb
file copy -force $build_dir/10_final.def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
