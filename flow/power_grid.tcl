# Power grid

source [file dirname [info script]]/load.tcl
load_design 4_pins

# Supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

source [file dirname [info script]]/power_grid_$grid_style.tcl

pdngen
if {[info exists metal5_core_pitch]} {
    source [file dirname [info script]]/power_grid_straps.tcl
}
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 5_power_grid
