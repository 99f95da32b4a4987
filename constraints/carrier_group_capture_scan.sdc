# Carrier group, scan capture mode; read after carrier_group.sdc

# scan_en has no case value here, so that its change between shift and
# capture is timed, with all that it steers: the clock gates' test enables,
# the gates on scan_out and the scan flops' select. The tester changes it
# half a period from the capture edges on either side, 20 ns after a rising
# edge of scan_clk.
set_input_delay {*}$core_outside -max 20.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 20.0 [get_ports scan_en]

# Scan ports, with the input budget of shift. scan_out follows scan_en
# through its gate here, so its budget counts from the rising edge: 12 ns
# before the edge leave the group the same 8 ns after its lockup latch opens
# as the falling-edge budget of shift.
set_input_delay {*}$core_outside -max 32.0 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max 12.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
