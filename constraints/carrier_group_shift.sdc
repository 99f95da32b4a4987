# Carrier group, scan shift mode; read before carrier_group.sdc

set constraint_mode shift

# Shift: the reset bypass is on and every flop takes its scan input
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
