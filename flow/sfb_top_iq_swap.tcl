# ECO iq_swap settings: the top's base settings, timed in every mode

source flow/sfb_top.tcl
lappend modes capture

# New cells. IQ_SWAP's load mux drives a long wire to its register, and the
# repeaters to the output stage keep the enable trees' spacing.
set eco_select_cell sg13g2_mux2_1
set eco_load_cell sg13g2_mux2_2
set eco_tree_cell $enable_leaf_cell
set eco_repeater_cell sg13g2_buf_4
set eco_crossing_cell sg13g2_buf_8
set eco_repeat $enable_repeat

# Searched outward from a new cell's place for a free run of sites, up to
# this distance
set eco_place_reach 150.0
set eco_place_margin 0

# Released wires that pass within this many microns of a violation left by
# the first route may move in the next, and the window grows each round
set eco_route_window 3.0
set eco_route_rounds 3
