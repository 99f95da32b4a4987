# Stilt-SFB top, functional mode; read before sfb_top.sdc

set constraint_mode func

# Scan is off: the clock muxes pass the functional clocks and every flop
# takes its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Each group gates its scan outputs to 0 with scan_en, which its timing
# view cannot show; the top gates its own chain links
set_case_analysis 0 [get_pins u_group*/scan_out*]
