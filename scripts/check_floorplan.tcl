# Holds a placed level and its layout settings to the floorplan and scan
# targets. Run by openroad from the project root with CHECK_LEVEL, CHECK_DEF
# and CHECK_SETTINGS in the environment.

set level $::env(CHECK_LEVEL)
source flow/kit.tcl
source $::env(CHECK_SETTINGS)
set build_root [file dirname [file dirname $::env(CHECK_DEF)]]

read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
}
foreach cell $block_cells {
    read_lef $build_root/$cell/$cell.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
proc fail {text} {
    global failures
    lappend failures $text
}
proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Cells, macros and flops
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set plain_flops 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    if {[$master isFiller]} {
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
    set name [$master getName]
    if {$name eq $scan_flop} {
        incr scan_flops
    } elseif {[regexp {^sg13g2_s?df} $name]} {
        incr plain_flops
    }
}

# Utilization of cells and macros over the core
set utilization_now [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100 * $utilization_now}] $cell_area $macro_area $core_area]
if {[info exists utilization]} {
    if {abs($utilization_now - $utilization) > $utilization_tolerance} {
        fail [format "utilization %.1f%% is not within %.1f points of %.1f%%" \
            [expr {100 * $utilization_now}] [expr {100 * $utilization_tolerance}] [expr {100 * $utilization}]]
    }
}

# Scan: every flop is the scan twin
puts "scan: $scan_flops scan flops, $plain_flops other flops"
if {$plain_flops > 0 || $scan_flops == 0} {
    fail "scan: $plain_flops flops are not $scan_flop"
}

# Routing layers and pin layers
if {$routing_layers ne "Metal1-Metal5"} {
    fail "routing layers are $routing_layers, not Metal1-Metal5"
}
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Pin sides, from the settings' lists by edge
set wanted {}
foreach edge {west east north south} {
    foreach pattern [set pins_$edge] {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                dict set wanted [$bterm getName] $edge
            }
        }
    }
}
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        fail "pin $name is not placed"
        continue
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distance [dict create \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
            if {![dict exists $wanted $name]} {
                fail "pin $name has no edge in the settings"
            } elseif {$edge ne [dict get $wanted $name]} {
                fail "pin $name is on the $edge edge, not the [dict get $wanted $name]"
            }
            if {$layer ni $allowed_layers} {
                fail "pin $name is on $layer"
            }
        }
    }
    incr pins
}
puts "pins: $pins checked against their edges"

# Macro orientation, place and keep-out
proc box_of {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
if {$floorplan_style eq "column"} {
    set expected {}
    foreach name $group_instances {
        dict set expected $name R0
    }
    foreach cell $macro_cells {
        dict set expected $cell $plan_memory_orientation
    }
} else {
    set expected {}
    foreach {cell corner orientation} $macro_places {
        dict set expected $cell $orientation
        dict set corner_of $cell $corner
    }
}
foreach inst $macros {
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set key [expr {[dict exists $expected $name] ? $name : $cell}]
    set orientation [$inst getOrient]
    if {![dict exists $expected $key]} {
        fail "macro $name has no place in the settings"
        continue
    }
    if {$orientation ne [dict get $expected $key]} {
        fail "macro $name is $orientation, not [dict get $expected $key]"
    }
    lassign [box_of $inst] lx ly ux uy
    lassign $core_box core_lx core_ly core_ux core_uy
    if {[info exists corner_of] && [dict exists $corner_of $cell]} {
        set corner [dict get $corner_of $cell]
        set at_west [expr {abs($lx - $core_lx) < $site_width}]
        set at_east [expr {abs($ux - $core_ux) < $site_width}]
        set at_south [expr {abs($ly - $core_ly) < $row_height}]
        set at_north [expr {abs($uy - $core_uy) < $row_height}]
        if {![set at_[lindex [split $corner _] 0]] || ![set at_[lindex [split $corner _] 1]]} {
            fail "macro $name is not in the $corner corner"
        }
    }
    puts [format "macro: %s %s at %.2f %.2f %s" $name $cell $lx $ly $orientation]
}

# No cell inside a keep-out
set keepouts {}
foreach inst $macros {
    if {[[$inst getMaster] getName] in $block_cells} {
        set halo 0.0
    } else {
        set halo $macro_halo
    }
    lassign [box_of $inst] lx ly ux uy
    lappend keepouts [list [$inst getName] [expr {$lx - $halo}] [expr {$ly - $halo}] [expr {$ux + $halo}] [expr {$uy + $halo}]]
}
set intruders 0
foreach inst $cells {
    lassign [box_of $inst] lx ly ux uy
    foreach keepout $keepouts {
        lassign $keepout name klx kly kux kuy
        if {$lx < $kux - 0.001 && $klx < $ux - 0.001 && $ly < $kuy - 0.001 && $kly < $uy - 0.001} {
            if {[incr intruders] <= 10} {
                fail "cell [$inst getName] lies in the keep-out of $name"
            }
        }
    }
}
puts "keep-outs: [llength $keepouts] macros, $intruders cells inside"

# Column of groups: channels at most 30 um, about 30 um left at each end
if {$floorplan_style eq "column"} {
    set column {}
    foreach name $group_instances {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "group $name is missing"
            continue
        }
        lappend column [box_of $inst]
    }
    set column [lsort -real -decreasing -index 1 $column]
    lassign $core_box core_lx core_ly core_ux core_uy
    set ends [list [expr {$core_uy - [lindex $column 0 3]}] [expr {[lindex $column end 1] - $core_ly}]]
    foreach gap $ends {
        if {$gap < 25.0 || $gap > 35.0} {
            fail [format "column end of %.2f um, not about 30 um" $gap]
        }
    }
    for {set index 1} {$index < [llength $column]} {incr index} {
        set channel [expr {[lindex $column [expr {$index - 1}] 1] - [lindex $column $index 3]}]
        puts [format "channel: %.2f um" $channel]
        if {$channel > 30.0 || $channel < 0.0} {
            fail [format "channel of %.2f um between groups" $channel]
        }
        if {abs([lindex $column $index 0] - [lindex $column 0 0]) > 0.001} {
            fail "groups do not stand in one column"
        }
    }
}

# Die area of a level whose settings bound it
if {[info exists die_area_max]} {
    set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
    puts [format "die: %.1f x %.1f um, %.0f um2, at most %.0f" [um [$die dx]] [um [$die dy]] $die_area $die_area_max]
    if {$die_area > $die_area_max} {
        fail [format "die of %.0f um2 over %.0f" $die_area $die_area_max]
    }
}

# Die aspect of a level whose settings ask for one
if {[info exists die_aspect]} {
    set aspect [expr {double([$die dy]) / [$die dx]}]
    puts [format "aspect: %.3f tall over wide, against %.2f" $aspect $die_aspect]
    if {abs($aspect - $die_aspect) > $die_aspect_tolerance} {
        fail [format "die is %.3f times as tall as wide, not %.2f" $aspect $die_aspect]
    }
}

# Scan chains, traced from each scan input through buffers to the next scan
# data pin, lockup latch, group scan input or scan output
if {[info exists scan_segments] || [info exists scan_chains]} {
    source [file dirname [info script]]/check_scan.tcl
} else {
    puts "scan: the settings name no chains, so none are traced"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    puts "check_floorplan $level: [llength $failures] failures"
    exit 1
}
puts "check_floorplan $level: pass"
