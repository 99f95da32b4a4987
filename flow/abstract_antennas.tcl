# Antenna figures of a level's signal pins, from its finished database

# Gate and diffusion area on a net, from the cells', memories' and blocks'
# own figures
proc net_device_areas {net} {
    set gate 0.0
    set diffusion 0.0
    foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set model [$mterm getDefaultAntennaModel]
        if {$model ne "NULL"} {
            foreach entry [$model getGateArea] {
                set gate [expr {$gate + [lindex $entry 0]}]
            }
        }
        foreach entry [$mterm getDiffArea] {
            set diffusion [expr {$diffusion + [lindex $entry 0]}]
        }
    }
    return [list $gate $diffusion]
}

# Area of a net's routed wires by layer, in um2, with the vias' enclosures
# on the metal layers and their cuts on the cut layers. The highest routing
# level that holds a wire segment, not only a via, goes to the key "top".
proc net_wire_areas {net} {
    set areas [dict create top 0]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $areas
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set boxes [$via getBoxes]
        } else {
            set boxes [list $shape]
            set level [[$shape getTechLayer] getRoutingLevel]
            if {$level > [dict get $areas top]} {
                dict set areas top $level
            }
        }
        foreach box $boxes {
            set layer [[$box getTechLayer] getName]
            set area [expr {double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
            if {[dict exists $areas $layer]} {
                set area [expr {$area + [dict get $areas $layer]}]
            }
            dict set areas $layer $area
        }
    }
    return $areas
}

proc pin_layer {bterm} {
    return [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
}

proc pin_level {bterm} {
    return [[pin_layer $bterm] getRoutingLevel]
}

# Antenna lines of one pin. The level above meets the pin no lower than the
# pin's layer, so the partial areas count the net's wires on that layer and
# above, each metal and cut layer with the whole net's area there. The
# wires up to the pin's layer go into the cumulative ratio that the gates
# inside already carry when the level above joins them.
proc pin_antenna_lines {bterm} {
    set net [$bterm getNet]
    lassign [net_device_areas $net] gate diffusion
    set wires [net_wire_areas $net]
    set pin_layer [pin_layer $bterm]
    set level [$pin_layer getRoutingLevel]
    set lines {}
    set inside 0.0
    set highest $pin_layer
    foreach layer [[[ord::get_db] getTech] getLayers] {
        set name [$layer getName]
        if {![dict exists $wires $name]} {
            continue
        }
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
            set highest $layer
        }
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $level} {
            set inside [expr {$inside + [dict get $wires $name]}]
        }
        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $level} {
            lappend lines [format "ANTENNAPARTIALMETALAREA %.4f LAYER %s ;" [dict get $wires $name] $name]
        }
        if {[$layer getType] eq "CUT"} {
            set below [$layer getLowerLayer]
            if {$below ne "NULL" && [$below getRoutingLevel] >= $level} {
                lappend lines [format "ANTENNAPARTIALCUTAREA %.4f LAYER %s ;" [dict get $wires $name] $name]
            }
        }
    }
    # Where a net climbs above the pin and comes down again, the drivers
    # join the pin only on its highest layer, so their diffusion is given
    # there.
    if {$diffusion > 0} {
        lappend lines [format "ANTENNADIFFAREA %.4f LAYER %s ;" $diffusion [$highest getName]]
    }
    if {$gate > 0} {
        lappend lines "ANTENNAMODEL OXIDE1 ;" [format "ANTENNAGATEAREA %.4f ;" $gate] \
            [format "ANTENNAMAXAREACAR %.4f LAYER %s ;" [expr {$inside / $gate}] [$pin_layer getName]]
    }
    return $lines
}

# Some layout tools write an abstract without antenna figures. Every signal
# pin of the abstract that has none gets them from the database, after its
# USE line, and the count of such pins is returned.
proc add_antenna_figures {lef} {
    set block [ord::get_db_block]
    set channel [open $lef]
    set lines [split [read -nonewline $channel] "\n"]
    close $channel

    set pin ""
    set bare {}
    foreach line $lines {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            lappend bare $pin
        } elseif {$pin ne "" && [regexp {^\s*ANTENNA} $line]} {
            set bare [lrange $bare 0 end-1]
            set pin ""
        } elseif {[regexp {^\s*PORT\y} $line]} {
            set pin ""
        }
    }

    set added 0
    set result {}
    set pin ""
    foreach line $lines {
        lappend result $line
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set pin $name
            continue
        }
        if {$pin eq "" || ![regexp {^\s*USE\s+SIGNAL\y} $line] || $pin ni $bare} {
            continue
        }
        set bterm [$block findBTerm $pin]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            foreach figure [pin_antenna_lines $bterm] {
                lappend result "    $figure"
            }
            incr added
        }
        set pin ""
    }

    set channel [open $lef w]
    puts $channel [join $result "\n"]
    close $channel
    return $added
}
