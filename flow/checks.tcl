# Checks on the placed design: constraints that name nothing, unconstrained
# endpoints, illegal macros and unconnected supplies

source [file dirname [info script]]/load.tcl
load_design 6_place
set mode $::env(FLOW_MODE)
set failures {}

# A query in the constraints that finds nothing is an error here
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command checked_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [checked_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            error "constraints: COMMAND $args matches nothing"
        }
        return $found
    }]
}

# A hardened block is timed by its view of the mode, as the layout's scenes
# and sign-off time it
if {[llength $block_cells]} {
    set files [list $platform_dir/lib/sg13g2_stdcell_$corner.lib]
    foreach cell $macro_cells {
        lappend files $sram_dir/lib/${cell}_[dict get $sram_corner $corner].lib
    }
    set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
    foreach cell $block_cells {
        set view [file dirname $build_dir]/$cell/$cell${suffix}_$corner.lib
        read_liberty $view
        lappend files $view
    }
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $files
}

foreach file [set ${mode}_sdc] {
    if {[catch {read_sdc $file} message]} {
        lappend failures "$file: $message"
    }
}
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Endpoints without a timing check
set report $build_dir/checks_$mode.rpt
if {[info exists ::env(FLOW_REPORT)]} {
    set report $::env(FLOW_REPORT)
}
check_setup -verbose -unconstrained_endpoints -generated_clocks -loops > $report
set channel [open $report]
set text [string trim [read $channel]]
close $channel
if {$text ne ""} {
    lappend failures "timing: [lindex [split $text \n] 0] (see $report)"
}

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]

    # Macros placed and fixed inside the core, on the grid, apart
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro $name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro $name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend failures "macro $name is off the manufacturing grid"
        }
        foreach other $macros {
            set next [$other getBBox]
            if {[string compare $name [$other getName]] < 0
                && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax]
                && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend failures "macros $name and [$other getName] overlap"
            }
        }
    }
    if {[catch {check_placement} message]} {
        lappend failures "placement: $message"
    }

    # Every supply pin on a supply net, and each net one connected grid
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend failures "grid $net: $message"
        }
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "checks ($mode): [llength $failures] failures"
}
puts "checks ($mode): constraints, endpoints, macros and supplies pass"
