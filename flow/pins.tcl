# Pins: each edge takes the ports that the settings list for it, in order

source [file dirname [info script]]/load.tcl
load_design 3_macros

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_lo(x) [expr {[$core xMin] / double($dbu)}]
set core_lo(y) [expr {[$core yMin] / double($dbu)}]
set core_hi(x) [expr {[$core xMax] / double($dbu)}]
set core_hi(y) [expr {[$core yMax] / double($dbu)}]

# Ports of each edge, found by query; each port on exactly one edge
set assigned {}
foreach edge {west east north south} {
    set names {}
    foreach pattern [set pins_$edge] {
        set matched [lsort -dictionary [lmap port [get_ports -quiet $pattern] {get_full_name $port}]]
        if {![llength $matched]} {
            error "pins: $pattern matches no port"
        }
        foreach name $matched {
            if {[dict exists $assigned $name]} {
                error "pins: $name is on the [dict get $assigned $name] and $edge edges"
            }
            dict set assigned $name $edge
            lappend names $name
        }
    }
    set edge_ports($edge) $names
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $assigned $name]} {
        error "pins: $name has no edge"
    }
}

# The longest stretch of an edge that no macro keep-out closes
proc free_stretch {edge} {
    global block dbu core_lo core_hi macro_halo
    set along [expr {$edge in {west east} ? "y" : "x"}]
    set across [expr {$along eq "y" ? "x" : "y"}]
    set side [expr {$edge in {west south} ? "lo" : "hi"}]
    set closed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set lo(x) [expr {[$box xMin] / double($dbu)}]
        set hi(x) [expr {[$box xMax] / double($dbu)}]
        set lo(y) [expr {[$box yMin] / double($dbu)}]
        set hi(y) [expr {[$box yMax] / double($dbu)}]
        if {$side eq "lo"} {
            set gap [expr {$lo($across) - $core_lo($across)}]
        } else {
            set gap [expr {$core_hi($across) - $hi($across)}]
        }
        if {$gap <= $macro_halo} {
            lappend closed [list [expr {$lo($along) - $macro_halo}] [expr {$hi($along) + $macro_halo}]]
        }
    }
    set best {}
    set start $core_lo($along)
    foreach span [concat [lsort -real -index 0 $closed] [list [list $core_hi($along) $core_hi($along)]]] {
        lassign $span closed_lo closed_hi
        if {$closed_lo > $start && ($best eq "" || $closed_lo - $start > [lindex $best 1] - [lindex $best 0])} {
            set best [list $start $closed_lo]
        }
        set start [expr {max($start, $closed_hi)}]
    }
    return $best
}

# Even spacing over the chosen part of the free stretch; west and east run
# north to south, north and south run west to east
foreach edge {west east north south} {
    set names $edge_ports($edge)
    if {![llength $names]} {
        continue
    }
    lassign [free_stretch $edge] lo hi
    lassign [set pin_window_$edge] from to
    set length [expr {$hi - $lo}]
    set lo [expr {$lo + $from * $length}]
    set hi [expr {$lo + ($to - $from) * $length}]
    set step [expr {($hi - $lo) / [llength $names]}]
    set layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
    puts [format "pins: %d on the %s edge, %.1f to %.1f um, %.2f um apart" [llength $names] $edge $lo $hi $step]
    set index 0
    foreach name $names {
        set offset [expr {$lo + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 [expr {$hi + $lo - $offset}]] }
            east  { set location [list $die_ux [expr {$hi + $lo - $offset}]] }
            north { set location [list $offset $die_uy] }
            south { set location [list $offset 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

save_stage 4_pins
