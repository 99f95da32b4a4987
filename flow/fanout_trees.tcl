# Buffer trees for the test enables and the synchronized resets

# Repair buffers a net by fanout, which on a net that spans the level makes
# strings of buffers (33 deep on the top's scan_en, 28 on the group's core
# reset). Each of these nets instead gets a tree built by location: loads in
# clusters of at most the kit's fanout limit, a buffer at each cluster's
# centre, clusters of those buffers in turn, and a root buffer beside the
# driver. Leaf clusters are kept small enough for the leaf buffer's slew,
# the inner levels use a larger buffer, and a wire longer than the repeater
# spacing gets repeaters along it. The trees are then kept from later
# repair, which would string buffers on them again.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc item_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halves along the longer side until no cluster holds more than the limit,
# nor spans more than the given width and height together
proc cluster_items {items limit span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] <= $limit && ([llength $items] == 1 || $width + $height <= $span)} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set clusters [expr {max(2, ([llength $items] + $limit - 1) / $limit)}]
    set cut [expr {(($clusters + 1) / 2) * [llength $items] / $clusters}]
    return [concat [cluster_items [lrange $sorted 0 $cut-1] $limit $span] \
        [cluster_items [lrange $sorted $cut end] $limit $span]]
}

proc new_buffer {master name x y} {
    global block kept
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend kept $inst
    return $inst
}

proc new_net {name} {
    global block kept
    set net [odb::dbNet_create $block $name]
    lappend kept $net
    return $net
}

# Loads on cells that the scan stitch keeps are moved with their guard off
proc move_load {iterm net} {
    set inst [$iterm getInst]
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $guarded
}

# Connects a load to a driver's net, through repeaters spaced evenly on
# the straight line between them where the two lie far apart
proc attach_load {iterm net from_x from_y to_x to_y name} {
    global enable_repeat dbu enable_cell
    set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set repeaters [expr {max(0, int(ceil(double($distance) / ($enable_repeat * $dbu))) - 1)}]
    set master [[ord::get_db] findMaster $enable_cell]
    for {set index 1} {$index <= $repeaters} {incr index} {
        set share [expr {double($index) / ($repeaters + 1)}]
        set repeater [new_buffer $master ${name}_repeater_${index}_buffer \
            [expr {round($from_x + $share * ($to_x - $from_x))}] [expr {round($from_y + $share * ($to_y - $from_y))}]]
        [$repeater findITerm A] connect $net
        set net [new_net ${name}_repeater_$index]
        [$repeater findITerm X] connect $net
    }
    move_load $iterm $net
    return $repeaters
}

# One tree: $net keeps only the root buffer, placed at $x $y
proc build_tree {label net x y} {
    global enable_fanout enable_leaf_cell enable_cell enable_leaf_span dbu kept
    set items {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend items [concat [item_location $iterm] $iterm]
        }
    }
    set loads [llength $items]

    # Leaves on the smaller buffer, inner levels on the larger one
    set master [[ord::get_db] findMaster $enable_leaf_cell]
    set level 0
    set buffers 0
    set repeaters 0
    set links 0
    while {[llength $items] > $enable_fanout} {
        incr level
        set next {}
        set span [expr {$level == 1 ? round($enable_leaf_span * $dbu) : 1 << 40}]
        foreach cluster [cluster_items $items $enable_fanout $span] {
            set cx [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]] / double([llength $cluster]))}]
            set cy [expr {round([tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]] / double([llength $cluster]))}]
            set name ${label}_tree_${level}_$buffers
            set buffer [new_buffer $master ${name}_buffer $cx $cy]
            set output [new_net $name]
            [$buffer findITerm X] connect $output
            foreach item $cluster {
                lassign $item load_x load_y iterm
                incr repeaters [attach_load $iterm $output $cx $cy $load_x $load_y ${name}_[incr links]]
            }
            lappend next [list $cx $cy [$buffer findITerm A]]
            incr buffers
        }
        set items $next
        set master [[ord::get_db] findMaster $enable_cell]
    }

    set root [new_buffer $master ${label}_tree_root_buffer $x $y]
    [$root findITerm A] connect $net
    set trunk [new_net ${label}_tree_root]
    [$root findITerm X] connect $trunk
    foreach item $items {
        lassign $item load_x load_y iterm
        incr repeaters [attach_load $iterm $trunk $x $y $load_x $load_y ${label}_tree_root_[incr links]]
    }
    incr buffers
    lappend kept $net
    puts "fanout tree: $label drives $loads loads through [expr {$level + 1}] levels of $buffers buffers, with $repeaters repeaters"
}

set kept {}
foreach port $enable_ports {
    set bterm [$block findBTerm $port]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    build_tree $port [$bterm getNet] [expr {[$box xMax] + round(5 * $dbu)}] [$box yMin]
}
foreach driver $reset_tree_drivers {
    set inst [$block findInst $driver]
    set box [$inst getBBox]
    build_tree [string map {. _} $driver] [[$inst findITerm X] getNet] [$box xMax] [$box yMin]
}
foreach object $kept {
    $object setDoNotTouch 1
}
global_connect
