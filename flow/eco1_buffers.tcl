# ECO eco1: removal of one buffer. remove_buffers with an empty or
# unmatched argument strips every buffer of the design, the clock trees
# included, so a removal names exactly one instance, which must exist and
# be a buffer, or the stage stops. scripts/eco_remove_guard.tcl tests it.

proc remove_one_buffer {name} {
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} {
        error "eco: remove_one_buffer: '$name' matches [llength $cells] instances, not one"
    }
    set master [get_property $cells ref_name]
    if {![string match sg13g2_buf_* $master]} {
        error "eco: remove_one_buffer: $name is a $master, not a buffer"
    }
    remove_buffers $cells
}
