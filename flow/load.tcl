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
read_liberty $platform_dir/lib/sg13g2_stdcell_$corner.lib
foreach cell $macro_cells {
    read_liberty $sram_dir/lib/${cell}_[dict get $sram_corner $corner].lib
}
foreach cell $block_cells {
    read_liberty [file dirname $build_dir]/$cell/${cell}_$corner.lib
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

# Checkpoint and DEF of a finished stage
proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    write_def $build_dir/$name.def
}
