# Floorplan: core outline from the synthesized area

source [file dirname [info script]]/load.tcl
load_design netlist

# Area of cells and macros, with every plain flop counted as its scan twin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set plain_master [$db findMaster $plain_flop]
set scan_master [$db findMaster $scan_flop]
set scan_growth [expr {double([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getName] eq $plain_flop} {
            incr flops
        }
    }
}
set cell_area [expr {$cell_area + $flops * $scan_growth}]

set margin_x [expr {ceil($core_margin / $site_width - 1e-6) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height - 1e-6) * $row_height}]

if {$floorplan_style eq "column"} {
    # Column of groups: its height sets the core, the regions its width
    set group [$db findMaster [lindex $block_cells 0]]
    set group_width [expr {[$group getWidth] / double($dbu)}]
    set group_height [expr {[$group getHeight] / double($dbu)}]
    set count [llength $group_instances]
    set core_height [expr {$count * $group_height + ($count - 1) * $column_channel + 2 * $column_end}]
    set core_height [expr {ceil($core_height / $row_height - 1e-6) * $row_height}]
    set core_width [expr {ceil(($west_width + $group_width + $east_width) / $site_width) * $site_width}]
} else {
    # Core at the target utilization; the width is snapped to sites
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    if {[info exists top_settings]} {
        # The height is chosen so that the top, with four of these blocks
        # in its column, comes out as tall over wide as the top's settings
        # ask. With n blocks of core height h and width w = A / h, the top is
        # n h + P tall and w + Q wide, so n h^2 + (P - k Q) h - k A = 0.
        set top [interp create -safe]
        foreach name {row_height site_width} {
            $top eval [list set $name [set $name]]
        }
        set channel [open $top_settings]
        $top eval [read $channel]
        close $channel
        foreach name {die_aspect west_width east_width column_channel column_end core_margin group_instances} {
            set top_$name [$top eval [list set $name]]
        }
        interp delete $top
        set count [llength $top_group_instances]
        set top_margin_x [expr {ceil($top_core_margin / $site_width - 1e-6) * $site_width}]
        set top_margin_y [expr {ceil($top_core_margin / $row_height - 1e-6) * $row_height}]
        set fixed_y [expr {2 * $count * $margin_y + ($count - 1) * $top_column_channel + 2 * $top_column_end + 2 * $top_margin_y}]
        set fixed_x [expr {$top_west_width + $top_east_width + 2 * $top_margin_x + 2 * $margin_x}]
        set linear [expr {$fixed_y - $top_die_aspect * $fixed_x}]
        set height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $count * $top_die_aspect * $core_area)) / (2.0 * $count)}]
        set core_height [expr {round($height / $row_height) * $row_height}]
        puts [format "floorplan: core height %.2f um for a top %.2f times as tall as wide" $core_height $top_die_aspect]
    }
    set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: cells %.0f um2 (%d flops as scan), macros %.0f um2, core %.1f x %.1f um, utilization %.1f%%, height over width %.2f" \
    $cell_area $flops $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$die_height / $die_width}]]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks on the cells' own grid, 0.48 across and 0.42 along the rows
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

save_stage 1_floorplan
