# Carrier group, functional mode; read before carrier_group.sdc

set constraint_mode func

# Scan is off: every flop takes its functional input
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
