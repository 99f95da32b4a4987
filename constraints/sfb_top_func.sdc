# Stilt-SFB top, functional mode; read before sfb_top.sdc

set constraint_mode func

# Scan is off: the clock muxes pass the functional clocks and every flop
# takes its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan inputs are held at 0 outside test, and each group gates its scan
# outputs to 0 with scan_en, so no chain link switches
set_case_analysis 0 [get_ports scan_in*]
set_case_analysis 0 [get_pins u_group*/scan_out*]
