# ECO iq_swap: the change file's edits on the routed top, new cells in free
# sites beside their loads, the new and changed nets routed, antennas
# repaired and the gaps filled

source [file dirname [info script]]/eco1_load.tcl
read_db $::env(ECO_BASE)/10_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Names as the change file writes them, with or without escaped brackets
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

proc find_iterm {name pin} {
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: $name has no pin $pin"
    }
    return $iterm
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mark_net {net} {
    dict set ::touched [$net getName] 1
}

proc net_of {name pin} {
    set net [[find_iterm $name $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $name/$pin has no net"
    }
    return [$net getName]
}

# Free sites: runs of fill cells in each row, found once and kept up to date
set fill_runs {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
    }
}
foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
}
set site_step [expr {round($site_width * $dbu)}]
set reach [expr {round($eco_place_reach * $dbu)}]

# Released signal wire on Metal1 over the rows, by row: a new cell there
# would meet it at its pins, and the router would have to move the wire
set row_step [expr {round($row_height * $dbu)}]
set first_row [tcl::mathfunc::min {*}[array names row_orient]]
set channel [open $::env(ECO_METAL1)]
while {[gets $channel line] >= 0} {
    lassign $line x0 y0 x1 y1
    for {set row [expr {$first_row + (($y0 - $first_row) / $row_step) * $row_step}]} {$row < $y1} {incr row $row_step} {
        if {$row + $row_step > $y0} {
            lappend wire_by_row($row) [list $x0 $x1]
        }
    }
}
close $channel

# Parts of a run of free sites that no released Metal1 wire crosses
proc clear_parts {row_y start end} {
    set parts [list [list $start $end]]
    if {![info exists ::wire_by_row($row_y)]} {
        return $parts
    }
    foreach wire $::wire_by_row($row_y) {
        lassign $wire x0 x1
        if {$x1 <= $start || $x0 >= $end} {
            continue
        }
        set next {}
        foreach part $parts {
            lassign $part a b
            if {$x1 <= $a || $x0 >= $b} {
                lappend next $part
                continue
            }
            if {$x0 > $a} {
                lappend next [list $a [expr {$a + (($x0 - $a) / $::site_step) * $::site_step}]]
            }
            if {$x1 < $b} {
                lappend next [list [expr {$a + (($x1 - $a + $::site_step - 1) / $::site_step) * $::site_step}] $b]
            }
        }
        set parts $next
    }
    return $parts
}

# Places a new cell on the free run nearest to the point, with its own
# width in whole sites, and takes the fill out from under it
proc place_at {inst x y} {
    global fill_by_row site_step reach row_orient
    set width [[$inst getMaster] getWidth]
    set best {}
    dict for {row_y cells} $fill_by_row {
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set cells [lsort -integer -index 0 $cells]
        set start -1
        set end -1
        foreach cell [concat $cells {{-1 -1 {}}}] {
            lassign $cell cell_x cell_end
            if {$cell_x != $end} {
                set margin [expr {$::eco_place_margin * $site_step}]
                foreach part [clear_parts $row_y $start $end] {
                    lassign $part part_start part_end
                    if {$part_end - $part_start < $width + 2 * $margin} {
                        continue
                    }
                    set left [expr {min(max($x - $width / 2, $part_start + $margin), $part_end - $margin - $width)}]
                    set left [expr {$part_start + (($left - $part_start) / $site_step) * $site_step}]
                    set distance [expr {abs($left + $width / 2 - $x) + abs($row_y - $y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $row_y $left]
                    }
                }
                set start $cell_x
            }
            set end $cell_end
        }
    }
    if {$best eq ""} {
        error "eco: no free sites for [$inst getName] within reach"
    }
    lassign $best distance row_y left
    set kept {}
    foreach cell [dict get $fill_by_row $row_y] {
        lassign $cell cell_x cell_end fill
        if {$cell_end > $left && $cell_x < $left + $width} {
            odb::dbInst_destroy $fill
        } else {
            lappend kept $cell
        }
    }
    dict set fill_by_row $row_y $kept
    $inst setOrient $row_orient($row_y)
    $inst setLocation $left $row_y
    $inst setPlacementStatus PLACED
    lappend ::new_cells [$inst getName]
    eco_log "placed [$inst getName] ([[$inst getMaster] getName]) at [format {%.2f %.2f} [expr {$left / double($::dbu)}] [expr {$row_y / double($::dbu)}]], [format %.1f [expr {$distance / double($::dbu)}]] um from its point"
}

# A new cell at the centre of the named instances
proc new_cell {name master near} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco: could not create $name"
    }
    set xs {}
    set ys {}
    foreach other $near {
        lassign [centre [find_inst $other]] x y
        lappend xs $x
        lappend ys $y
    }
    set count [llength $xs]
    place_at $inst [expr {[tcl::mathop::+ {*}$xs] / $count}] [expr {[tcl::mathop::+ {*}$ys] / $count}]
    return $inst
}

proc new_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "eco: could not create net $name"
    }
    $net setSigType SIGNAL
    mark_net $net
}

# Nets that the trees keep from repair are opened for the edit alone
proc connect_guarded {iterm net} {
    set guarded [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $guarded
    mark_net $net
}

proc link {name pin net_name} {
    set iterm [find_iterm $name $pin]
    if {[$iterm getNet] ne "NULL"} {
        error "eco: $name/$pin is already connected"
    }
    connect_guarded $iterm [find_net $net_name]
}

proc relink {name pin net_name} {
    set iterm [find_iterm $name $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        mark_net $old
    }
    set inst [$iterm getInst]
    set guarded [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL" && [$old isDoNotTouch]} {
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch 1
    } else {
        $iterm disconnect
    }
    connect_guarded $iterm [find_net $net_name]
    $inst setDoNotTouch $guarded
}

# The nearest net of a tree whose driver has room for one more load under
# the fanout limit
proc nearest_leaf {inst pattern} {
    global enable_fanout
    lassign [centre $inst] x y
    set best {}
    foreach net [$::block getNets] {
        if {![string match $pattern [$net getName]]} {
            continue
        }
        set driver {}
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$driver eq "" || $loads >= $enable_fanout} {
            continue
        }
        lassign [centre $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [$net getName] $loads]
        }
    }
    if {$best eq ""} {
        error "eco: no net $pattern with room for [$inst getName]"
    }
    lassign $best distance net_name loads
    eco_log "[$inst getName] joins $net_name ($loads loads, driver [format %.1f [expr {$distance / double($::dbu)}]] um away)"
    return $net_name
}

# A register of the design's scan flop type, its clock, reset and scan
# enable on the nearest leaves of their trees with room
proc new_register {name output near clock_leaves reset_leaves enable_leaves} {
    global scan_flop
    set inst [new_cell $name $scan_flop $near]
    new_net $output
    link $name Q $output
    link $name CLK [nearest_leaf $inst $clock_leaves]
    link $name RESET_B [nearest_leaf $inst $reset_leaves]
    link $name SCE [nearest_leaf $inst $enable_leaves]
}

# The first load on a flop's scan path: its only load, or its scan input
proc scan_load {name} {
    set loads {}
    foreach iterm [[[find_iterm $name Q] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list [[$iterm getInst] getName] SCD]
            }
        }
        error "eco: no scan load on $name/Q"
    }
    set iterm [lindex $loads 0]
    return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

# A new flop into a chain ahead of a released pin: it takes that pin's net
# on its scan input, and the pin moves to its output
proc scan_insert {name load} {
    lassign $load load_name load_pin
    set previous [net_of $load_name $load_pin]
    link $name SCD $previous
    relink $load_name $load_pin [net_of $name Q]
    eco_log "scan: $name between $previous and $load_name/$load_pin"
}

# The wire from a net's driver to one load pin across the group column,
# through the channel between two groups. The channel has no rows, so a
# repeater stands at each end of it, the one at the west end strong enough
# for the whole crossing, and the stretches beside the column are repeated
# at the repeater spacing.
proc repeat_across {net_name load_name load_pin north south prefix} {
    global eco_repeat eco_repeater_cell eco_crossing_cell dbu
    set net [find_net $net_name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    lassign [centre $driver] from_x from_y
    lassign [centre [find_inst $load_name]] to_x to_y
    set north_box [[find_inst $north] getBBox]
    set south_box [[find_inst $south] getBBox]
    set channel_y [expr {([$south_box yMax] + [$north_box yMin]) / 2}]
    set west_x [$north_box xMin]
    set east_x [$north_box xMax]
    set spacing [expr {$eco_repeat * $dbu}]

    # Points from the driver to the west end, then from the east end to the load
    set points {}
    foreach {x0 y0 x1 y1} [list $from_x $from_y $west_x $channel_y $east_x $channel_y $to_x $to_y] {
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        set count [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
        for {set index 1} {$index <= $count} {incr index} {
            lappend points [list [expr {$x0 + $index * ($x1 - $x0) / ($count + 1)}] [expr {$y0 + $index * ($y1 - $y0) / ($count + 1)}] $eco_repeater_cell]
        }
        if {$x1 == $west_x} {
            lappend points [list $west_x $channel_y $eco_crossing_cell] [list $east_x $channel_y $eco_repeater_cell]
        }
    }

    set last $net_name
    set index 0
    foreach point $points {
        lassign $point x y master
        set name ${prefix}_[incr index]
        set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
        place_at $inst $x $y
        link $name A $last
        new_net ${name}_out
        link $name X ${name}_out
        set last ${name}_out
    }
    link $load_name $load_pin $last
    set length [expr {abs($west_x - $from_x) + abs($channel_y - $from_y) + ($east_x - $west_x) + abs($to_x - $east_x) + abs($to_y - $channel_y)}]
    eco_log "repeat: $net_name to $load_name/$load_pin, [format %.0f [expr {$length / double($dbu)}]] um, $index repeaters, [format %.0f [expr {($east_x - $west_x) / double($dbu)}]] um of them across the column"
}

# A net's loads split by place into groups of at most the fanout limit,
# each behind a buffer at its centre
proc select_tree {net_name loads pin prefix} {
    global enable_fanout eco_tree_cell
    set items {}
    foreach name $loads {
        lappend items [concat [centre [find_inst $name]] [list $name]]
    }
    set items [lsort -integer -index 1 $items]
    set groups [expr {([llength $items] + $enable_fanout - 1) / $enable_fanout}]
    set size [expr {([llength $items] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $items [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set names [lmap item $members {lindex $item 2}]
        new_cell ${prefix}_$group $eco_tree_cell $names
        link ${prefix}_$group A $net_name
        new_net ${prefix}_${group}_out
        link ${prefix}_$group X ${prefix}_${group}_out
        foreach name $names {
            link $name $pin ${prefix}_${group}_out
        }
    }
    eco_log "tree: $net_name drives [llength $loads] $pin pins through $groups buffers"
}

# The chain of a flop, traced back through flops, buffers, lockup latches,
# gates and group segments to its scan_in port; also whether a group lies
# on the way, which puts the flop in the east band
proc chain_of {name} {
    set iterm [find_iterm $name SCD]
    set east 0
    for {set step 0} {$step < 100000} {incr step} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} {
                return [list $chain $east]
            }
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "eco: the scan path of $name ends at [$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set east 1
            regsub {^scan_out} [[$driver getMTerm] getName] scan_in pin
            set iterm [$inst findITerm $pin]
        } elseif {[$inst findITerm SCD] ne "NULL"} {
            set iterm [$inst findITerm SCD]
        } elseif {[$inst findITerm D] ne "NULL"} {
            set iterm [$inst findITerm D]
        } elseif {[$inst findITerm A] ne "NULL" && [$inst findITerm B] ne "NULL"} {
            set iterm [$inst findITerm A]
            if {[string match scan_en* [[$iterm getNet] getName]]} {
                set iterm [$inst findITerm B]
            }
        } else {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            error "eco: the scan path of $name stops at [$inst getName]"
        }
    }
    error "eco: no scan_in port behind $name"
}

# The edits, with the router told which nets change
set touched {}
set new_cells {}
global_route -start_incremental
source $::env(ECO_EDITS)
eco_log "applied: [llength $new_cells] cells added, [dict size $touched] nets to route"
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel
set channel [open $build_dir/eco_cells.txt w]
puts $channel [join $new_cells \n]
close $channel
# The chains that gain a flop, in the stitch's table of chain lengths.
# Both new flops are on clk_core leaves.
set channel [open $::env(ECO_BASE)/scan_chains.txt]
set table [split [string trim [read $channel]] \n]
close $channel
foreach name $new_cells {
    set inst [find_inst $name]
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    lassign [chain_of $name] chain east
    set column [expr {$east ? 2 : 1}]
    set row [lindex $table [expr {$chain + 1}]]
    if {[lindex $row 0] != $chain} {
        error "eco: chain $chain is not in row [expr {$chain + 1}] of the chain table"
    }
    lset row $column [expr {[lindex $row $column] + 1}]
    set groups [lsearch -exact $row groups]
    set domains [expr {$east ? [lrange $row $groups+1 end] : [lrange $row 4 $groups-1]}]
    set index [lsearch -glob $domains clk_core:*]
    if {$index < 0} {
        error "eco: chain $chain has no clk_core run in its [lindex {west east} $east] band"
    }
    lset domains $index clk_core:[expr {[lindex [split [lindex $domains $index] :] 1] + 1}]
    if {$east} {
        set row [concat [lrange $row 0 $groups] $domains]
    } else {
        set row [concat [lrange $row 0 3] $domains [lrange $row $groups end]]
    }
    lset table [expr {$chain + 1}] $row
    eco_log "scan: $name in chain $chain, [lindex {west east} $east] band"
}
set channel [open $build_dir/scan_chains.txt w]
puts $channel [lindex $table 0]
foreach row [lrange $table 1 end] {
    puts $channel [format "%-5s %8s %6s %8s %s" {*}[lrange $row 0 3] [lrange $row 4 end]]
}
close $channel

# Released nets are kept from the router, which would otherwise move their
# wires to make way for the new ones
set kept_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $touched [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend kept_nets [list $net [$net getWireType]]
        $net setWireType FIXED
    }
}
eco_log "router: [llength $kept_nets] released nets kept as they are"

global_connect
global_route -end_incremental
detailed_route -output_drc $build_dir/route_first_drc.rpt -verbose 1

# Where the new wires could not close beside fixed ones, the released wires
# that pass near a violation are let go, in windows that grow each round
proc violation_boxes {report grow} {
    set boxes {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
            lappend boxes [lmap value [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]] \
                {expr {round($value * $::dbu)}}]
        }
    }
    close $channel
    return $boxes
}

proc crosses {boxes ax ay bx by} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {min($ax, $bx) <= $x1 && max($ax, $bx) >= $x0 && min($ay, $by) <= $y1 && max($ay, $by) >= $y0} {
            return 1
        }
    }
    return 0
}

proc wire_crosses {net boxes} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            lassign [$decoder getPoint] x y
            if {$previous eq ""} {
                set previous [list $x $y]
            }
            if {[crosses $boxes {*}$previous $x $y]} {
                return 1
            }
            set previous [list $x $y]
        }
    }
    return 0
}

set report $build_dir/route_first_drc.rpt
set released {}
for {set round 1} {$round <= $eco_route_rounds && [llength [violation_boxes $report 0]] > 0} {incr round} {
    set boxes [violation_boxes $report [expr {$eco_route_window * $round}]]
    set count 0
    foreach kept $kept_nets {
        lassign $kept net wire_type
        if {![dict exists $released [$net getName]] && [wire_crosses $net $boxes]} {
            $net setDoNotTouch 0
            $net setWireType $wire_type
            dict set released [$net getName] 1
            incr count
        }
    }
    eco_log "router: round $round, [llength $boxes] violations, $count more released nets free to move"
    set report $build_dir/route_drc.rpt
    detailed_route -output_drc $report -verbose 1
}
foreach kept $kept_nets {
    lassign $kept net wire_type
    $net setDoNotTouch 0
    $net setWireType $wire_type
}
if {[llength [violation_boxes $report 0]] > 0} {
    error "eco: [llength [violation_boxes $report 0]] routing violations are left"
}
eco_log "router: [dict size $released] released nets were free to move"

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

# Fill back into the sites that the new cells left free
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement
report_wire_length -summary

write_db $build_dir/10_final.odb
write_def $build_dir/10_final.def
file copy -force $build_dir/10_final.odb $build_dir/final.odb
file copy -force $build_dir/10_final.def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
