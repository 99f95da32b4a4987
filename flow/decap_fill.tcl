# Decap cells turned into fill of the same width

# Their gates sit on the supply nets, and where a level has only a few of
# them the kit's antenna deck reads the supply grid's whole area against
# their gate area (Ant.e, at about 2,000,000 against 20,000). Each becomes
# the fill cell of its width in the same place, with the same name and
# supply pins, so no wire and no other cell changes. The kit has no fill
# cell as wide as sg13g2_decap_8 (seven sites), so that one becomes a row of
# the widest fill cells that fit, left to right, the first with its name.
# Returns one line for each cell replaced.
proc decap_cells_to_fill {fill_cells} {
    set block [ord::get_db_block]
    set fill_by_width {}
    foreach name $fill_cells {
        set master [[ord::get_db] findMaster $name]
        dict set fill_by_width [$master getWidth] $master
    }
    set widths [lsort -integer -decreasing [dict keys $fill_by_width]]
    set swapped {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        set name [$inst getName]
        if {[dict exists $fill_by_width [$master getWidth]]} {
            if {![$inst swapMaster [dict get $fill_by_width [$master getWidth]]]} {
                error "decap: $name ([$master getName]) could not take a fill cell"
            }
            lappend swapped "$name [$master getName] -> [[$inst getMaster] getName]"
            continue
        }

        # Several fill cells in the decap's place
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set left [$master getWidth]
        set parts {}
        odb::dbInst_destroy $inst
        foreach width $widths {
            while {$width <= $left} {
                set part_name [expr {[llength $parts] == 0 ? $name : "${name}_[llength $parts]"}]
                set part [odb::dbInst_create $block [dict get $fill_by_width $width] $part_name]
                $part setOrient $orient
                $part setLocation $x $y
                $part setPlacementStatus FIRM
                lappend parts [[$part getMaster] getName]
                set x [expr {$x + $width}]
                set left [expr {$left - $width}]
            }
        }
        if {$left != 0} {
            error "decap: $name ([$master getName]) left [expr {$left}] of its width unfilled"
        }
        lappend swapped "$name [$master getName] -> [join $parts { + }]"
    }
    return $swapped
}
