# Stilt-SFB top, scan capture mode; read after sfb_top.sdc

# scan_en has no case value here, so that its change between shift and
# capture is timed, with all that it steers: the clock gates' test enables,
# the gates on the chain links and ports, and the scan flops' select, here
# and through the groups' capture views. The tester changes it half a
# period from the capture edges on either side, 20 ns after a rising edge
# of scan_clk.
set_input_delay {*}$core_outside -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 20.0 [get_ports scan_en]

# Scan ports, with the budgets of shift
set_input_delay {*}$core_outside -max 12.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
