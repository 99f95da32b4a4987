# Macros and blocks: places, orientations and keep-outs from the settings

source [file dirname [info script]]/load.tcl
load_design 2_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# The one instance of a macro cell
proc instance_of {cell} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $cell} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] instances of $cell, expected one"
    }
    return [lindex $found 0]
}

# Place on the site and row grid, fix, and keep cells out of the halo
proc place_on_grid {inst x y orientation halo} {
    global core_lx core_ly site_width row_height dbu
    set x [expr {$core_lx + round(($x - $core_lx) / $site_width) * $site_width}]
    set y [expr {$core_ly + round(($y - $core_ly) / $row_height) * $row_height}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macros: %s (%s) at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
    if {$halo > 0} {
        set box [$inst getBBox]
        set margin [expr {round($halo * $dbu)}]
        set core [[ord::get_db_block] getCoreArea]
        odb::dbBlockage_create [ord::get_db_block] \
            [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
            [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}] \
            $inst
    }
}

if {$floorplan_style eq "column"} {
    # Groups from north to south, then the plan memory west of the column
    set first [$block findInst [lindex $group_instances 0]]
    set group_width [expr {[[$first getMaster] getWidth] / double($dbu)}]
    set group_height [expr {[[$first getMaster] getHeight] / double($dbu)}]
    set column_x [expr {$core_lx + $west_width}]
    set y [expr {$core_uy - $column_end - $group_height}]
    foreach name $group_instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "macros: no instance $name"
        }
        place_on_grid $inst $column_x $y R0 0
        set y [expr {$y - $group_height - $column_channel}]
    }

    set memory [instance_of [lindex $macro_cells 0]]
    set width [expr {[[$memory getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$memory getMaster] getHeight] / double($dbu)}]
    if {$plan_memory_orientation in {R90 R270 MXR90 MYR90}} {
        lassign [list $height $width] width height
    }
    set y [expr {($core_ly + $core_uy - $height) / 2 + $plan_memory_offset}]
    place_on_grid $memory $core_lx $y $plan_memory_orientation $macro_halo
} else {
    # Each entry names a macro cell, its corner of the core and its orientation
    foreach {cell corner orientation} $macro_places {
        set inst [instance_of $cell]
        set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
        set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
        switch $corner {
            north_west { set x $core_lx; set y [expr {$core_uy - $height}] }
            south_west { set x $core_lx; set y $core_ly }
            north_east { set x [expr {$core_ux - $width}]; set y [expr {$core_uy - $height}] }
            south_east { set x [expr {$core_ux - $width}]; set y $core_ly }
            default { error "macros: unknown corner $corner" }
        }
        # Rounded down, so that a macro at the north edge stays inside the core
        set y [expr {$core_ly + floor(($y - $core_ly) / $row_height) * $row_height}]
        place_on_grid $inst $x $y $orientation $macro_halo
    }
}

# No rows under the macros and blocks, or in their keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 3_macros
