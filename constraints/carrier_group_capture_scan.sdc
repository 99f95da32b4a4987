# Carrier group, scan capture mode; read after carrier_group.sdc

# scan_en has no case value here, so that its change between shift and
# capture is timed, with all that it steers: the clock gates' test enables,
# the gates on scan_out and the scan flops' select. The tester changes it at
# the falling edge of scan_clk, half a period from the capture edges on
# either side.
set_input_delay {*}$core_outside -clock_fall -max 0.0 [get_ports scan_en]
set_input_delay {*}$core_outside -clock_fall -min 0.0 [get_ports scan_en]

# Scan ports, with the budgets of shift. scan_out is live in capture, since
# its gate follows scan_en, and the tester's falling edge reaches it within
# the cycle that the lockup latch leaves.
set_input_delay {*}$core_outside -max 32.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -clock_fall -max 32.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -clock_fall -min 0.0 [get_ports scan_out*]
