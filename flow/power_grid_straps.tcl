# Metal5 straps across the rows, each over a rail of its own net

# The grid builder refuses Metal5 straps parallel to the rails in the core
# grid (PDN-0178 and PDN-0179 on every pitch and width tried), so they are
# drawn here. Each lies over a rail of its own net, and the via stacks from
# that rail to the TopMetal1 straps of the net pass through it and join it
# at every crossing. Straps stop short of the macros' own Metal5 grid.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set metal1 [[ord::get_db_tech] findLayer Metal1]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set rail [expr {round($rail_width * $dbu)}]
set half_width [expr {round($metal5_core_width * $dbu / 2)}]

# Rails of each net by height, and the stretch of the core they span
foreach name {VDD VSS} {
    set rails($name) {}
    foreach special [[$block findNet $name] getSWires] {
        foreach box [$special getWires] {
            if {[$box getTechLayer] eq $metal1 && [$box getDY] == $rail && ![$box isVia]} {
                lappend rails($name) [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    set rails($name) [lsort -integer -unique $rails($name)]
}
set core [$block getCoreArea]
set left [$core xMin]
set right [$core xMax]

# Keep-outs: each macro with its halo and the reach of its own straps,
# but not the pads of the via stacks
set keepouts {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach name {VDD VSS} {
    foreach special [[$block findNet $name] getSWires] {
        foreach box [$special getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $metal5 && [$box getDX] > 20 * $dbu} {
                lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
            }
        }
    }
}

# Pieces of one strap between the keep-outs that it meets
proc strap_pieces {low high keepouts x_min x_max} {
    set cuts {}
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$top > $low && $bottom < $high} {
            lappend cuts [list $left $right]
        }
    }
    set pieces {}
    set start $x_min
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut left right
        if {$left > $start} {
            lappend pieces [list $start [expr {min($left, $x_max)}]]
        }
        set start [expr {max($start, $right)}]
    }
    if {$start < $x_max} {
        lappend pieces [list $start $x_max]
    }
    return $pieces
}

# A VDD strap every so many row pairs, and a VSS strap over the VSS rail
# next above it
set every [expr {round($metal5_core_pitch / (2 * $row_height))}]
set count 0
set length 0
foreach name {VDD VSS} {
    set strap_wire($name) [lindex [[$block findNet $name] getSWires] 0]
}
for {set index $metal5_core_first} {$index < [llength $rails(VDD)]} {incr index $every} {
    set vdd_y [lindex $rails(VDD) $index]
    set vss_y [lsearch -inline -integer -sorted -bisect $rails(VSS) $vdd_y]
    set above [lsearch -integer -sorted -exact $rails(VSS) $vss_y]
    set vss_y [lindex $rails(VSS) [expr {$above + 1}]]
    if {$vss_y eq ""} {
        break
    }
    foreach name {VDD VSS} y [list $vdd_y $vss_y] {
        set low [expr {$y - $half_width}]
        set high [expr {$y + $half_width}]
        foreach piece [strap_pieces $low $high $keepouts $left $right] {
            lassign $piece x_min x_max
            if {$x_max - $x_min < 20 * $dbu} {
                continue
            }
            odb::dbSBox_create $strap_wire($name) $metal5 $x_min $low $x_max $high STRIPE
            incr count
            incr length [expr {$x_max - $x_min}]
        }
    }
}
puts [format "metal5 straps: %d pieces, %.0f um, every %d row pairs" $count [expr {double($length) / $dbu}] $every]
