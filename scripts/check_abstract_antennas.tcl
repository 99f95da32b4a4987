# Antenna figures of a level's abstract against its finished database

source [file dirname [info script]]/../flow/abstract_antennas.tcl

proc sum_entries {entries} {
    set total 0.0
    foreach entry $entries {
        set total [expr {$total + [lindex $entry 0]}]
    }
    return $total
}

proc layer_entries {entries} {
    set areas [dict create]
    foreach entry $entries {
        dict set areas [[lindex $entry 1] getName] [lindex $entry 0]
    }
    return $areas
}

# Figures written to 0.0001 um2 must match the database within rounding
proc areas_agree {written computed} {
    expr {abs($written - $computed) <= 0.0005 + 0.001 * abs($computed)}
}

# Every signal pin of the abstract must give the gate and diffusion area
# on its net inside the level, and partial metal and cut areas that its
# net's wires can hold. One line a pin goes to the table file.
proc check_abstract_antennas {lef table_file} {
    set block [ord::get_db_block]
    set name [$block getName]
    read_lef $lef
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "check_abstract_antennas: $lef holds no macro $name"
    }

    set failures 0
    set pins 0
    set table [open $table_file w]
    puts $table "# pin direction gate_um2 diffusion_um2 partial_metal_um2_by_layer partial_cut_um2_by_layer"
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr pins
        set pin [$bterm getName]
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            puts "FAIL $pin: no pin in the abstract"
            incr failures
            continue
        }

        lassign [net_device_areas $net] gate diffusion
        set model [$mterm getDefaultAntennaModel]
        set written_gate [expr {$model eq "NULL" ? 0.0 : [sum_entries [$model getGateArea]]}]
        set written_diffusion [sum_entries [$mterm getDiffArea]]
        set metal [layer_entries [$mterm getPartialMetalArea]]
        set cut [layer_entries [$mterm getPartialCutArea]]
        set wires [net_wire_areas $net]
        puts $table [list $pin [$bterm getIoType] $written_gate $written_diffusion $metal $cut]

        set faults {}
        if {$gate == 0 && $diffusion == 0} {
            lappend faults "no gate or diffusion on its net inside"
        }
        if {![areas_agree $written_gate $gate]} {
            lappend faults "gate area $written_gate, the net has $gate"
        }
        if {![areas_agree $written_diffusion $diffusion]} {
            lappend faults "diffusion area $written_diffusion, the net has $diffusion"
        }
        # Wires only below the pin's layer belong to the level's own check
        if {[dict get $wires top] >= [pin_level $bterm] && [dict size $metal] == 0} {
            lappend faults "no partial metal area, with wires on or above the pin's layer"
        }
        foreach {layer area} [dict merge $metal $cut] {
            set routed [expr {[dict exists $wires $layer] ? [dict get $wires $layer] : 0.0}]
            if {$area > $routed + 0.0005 + 0.001 * $routed} {
                lappend faults "partial area $area on $layer, the net has $routed"
            }
        }
        if {[llength $faults]} {
            puts "FAIL $pin: [join $faults {; }]"
            incr failures
        }
    }
    close $table

    if {$pins == 0} {
        error "check_abstract_antennas: $name has no signal pins"
    }
    if {$failures} {
        error "check_abstract_antennas: $failures of $pins pins of $lef disagree with the layout"
    }
    puts "check_abstract_antennas: $pins pins of $name agree with the layout, figures in $table_file"
}

# On its own, the script checks a given abstract against the level's
# finished database
if {[info exists ::env(CHECK_ABSTRACT_LEF)]} {
    source flow/load.tcl
    load_design 10_final
    check_abstract_antennas $::env(CHECK_ABSTRACT_LEF) $::env(CHECK_ABSTRACT_TABLE)
}
