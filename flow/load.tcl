# Libraries, settings and the previous checkpoint of a stage

set level $::env(FLOW_LEVEL)
set build_dir $::env(FLOW_BUILD)
set_thread_count $::env(FLOW_THREADS)

source [file dirname [info script]]/kit.tcl
source $::env(FLOW_SETTINGS)

# One corner a session; the slow one unless a stage asks for another
set corner slow_1p08V_125C
if {[info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
}

# Kit memories, and hardened blocks from their own build folders
read_lef $tech_lef
read_lef $cell_lef
foreach cell $macro_cells {
    read_lef $sram_dir/lef/$cell.lef
}
foreach cell $block_cells {
    read_lef [file dirname $build_dir]/$cell/$cell.lef
}

# Repair stages set repair_scenes and time every mode at the slow and the
# fast corner; other stages read the one corner
if {[info exists repair_scenes]} {
    set scene_corners $repair_corners
    if {[info exists clock_pin_budget]} {
        set layout_clock_pin_budget $clock_pin_budget
    }
} else {
    set scene_corners [list $corner]
}
# A hardened block is timed in shift by its shift view, whose scan pins
# have arcs
foreach scene_corner $scene_corners {
    set library_files($scene_corner) [list $platform_dir/lib/sg13g2_stdcell_$scene_corner.lib]
    foreach cell $macro_cells {
        lappend library_files($scene_corner) $sram_dir/lib/${cell}_[dict get $sram_corner $scene_corner].lib
    }
    set shift_files($scene_corner) $library_files($scene_corner)
    foreach cell $block_cells {
        lappend library_files($scene_corner) [file dirname $build_dir]/$cell/${cell}_$scene_corner.lib
        lappend shift_files($scene_corner) [file dirname $build_dir]/$cell/${cell}_shift_$scene_corner.lib
    }
    foreach file [lsort -unique [concat $library_files($scene_corner) $shift_files($scene_corner)]] {
        read_liberty $file
    }
}

# Stage 1 starts from the netlist, every later one from its predecessor
proc load_design {checkpoint} {
    global design_top build_dir
    if {$checkpoint eq "netlist"} {
        read_verilog $build_dir/synth.v
        link_design $design_top
    } else {
        read_db $build_dir/$checkpoint.odb
    }
}

# Functional constraints, as sign-off reads them
proc load_constraints {} {
    global func_sdc platform_dir
    foreach file $func_sdc {
        read_sdc $file
    }
    source $platform_dir/setRC.tcl
}

# Every mode at every corner of the session, each mode from its own
# constraints. The scenes exist before the constraints are read, so that the
# port budgets find the registers' clock arrival at each of them.
proc load_scenes {} {
    global modes scene_corners library_files shift_files platform_dir
    if {![info exists ::scenes_defined]} {
        foreach mode $modes {
            set_mode $mode
            foreach corner $scene_corners {
                set files [expr {$mode eq "shift" ? $shift_files($corner) : $library_files($corner)}]
                define_scene ${mode}_$corner -mode $mode -liberty $files
            }
        }
        set ::scenes_defined 1
    }
    foreach mode $modes {
        set_mode $mode
        foreach file [set ::${mode}_sdc] {
            read_sdc $file
        }
    }
    set_mode [lindex $modes 0]
    source $platform_dir/setRC.tcl
}

# Checkpoint and DEF of a finished stage
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}

source [file dirname [info script]]/report_stage.tcl

# Options of the layout tool beyond OpenROAD's, from the tool layer if it
# gives any
proc step_options {step} {
    return {}
}

# Hold repair on the routed wires, with rerouting of what it changes, which
# only the tool layer provides
proc routed_hold_repair {margin} {
    error "routed_hold_repair: the layout tool gives no repair of a routed design"
}

# Parasitics of the routed wires as the routed hold repair sees them, for
# the timer; the tool layer may give a quicker way
proc routed_extraction {} {
    global platform_dir build_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/routed_extraction.spef
    read_spef $build_dir/routed_extraction.spef
}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
