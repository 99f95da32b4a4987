# Decap cells turned into fill of the same width

# Their gates sit on the supply nets, and where a level has only a few of
# them the kit's antenna deck reads the supply grid's whole area against
# their gate area (Ant.e, at about 2,000,000 against 20,000). Each becomes
# the fill cell of its width in the same place, with the same name and
# supply pins, so no wire and no other cell changes. Returns one line for
# each cell swapped.
proc decap_cells_to_fill {fill_cells} {
    set fill_by_width {}
    foreach name $fill_cells {
        set master [[ord::get_db] findMaster $name]
        dict set fill_by_width [$master getWidth] $master
    }
    set swapped {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        if {![dict exists $fill_by_width [$master getWidth]]} {
            error "decap: no fill cell as wide as [$inst getName] ([$master getName])"
        }
        if {![$inst swapMaster [dict get $fill_by_width [$master getWidth]]]} {
            error "decap: [$inst getName] ([$master getName]) could not take a fill cell"
        }
        lappend swapped "[$inst getName] [$master getName] -> [[$inst getMaster] getName]"
    }
    return $swapped
}
