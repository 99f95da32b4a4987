# Stilt-SFB top, scan shift mode; read before sfb_top.sdc

set constraint_mode shift

# Shift: the clock muxes pass scan_clk to all three trees, the reset bypass
# is on and every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
