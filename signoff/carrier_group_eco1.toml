# Carrier group partition after ECO eco1: sign-off configuration
include = "signoff/carrier_group.limits.toml"
design = "designs/carrier_group.json"

[files]
synth = "build/carrier_group/synth.v"
def = "build/eco1/carrier_group/final.def"
gds = "build/eco1/carrier_group/final.gds"

# The ECO starts from release 1.1's routed database and changes only cell
# sizes and the setup repair's buffers
[frozen]
start = "build/carrier_group/final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
reason = "power recovery by ECO on release 1.1's signed-off layout, whose views chip integration holds"

[[mode]]
name = "func"
sdc = ["constraints/carrier_group_func.sdc", "constraints/carrier_group.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/carrier_group_shift.sdc", "constraints/carrier_group.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/carrier_group_capture.sdc", "constraints/carrier_group.sdc", "constraints/carrier_group_capture_scan.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The plan memory is in the top's RTL, which the group's bench runs around it
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"

# Port budgets: every group port is registered next to its pin, and the
# implementation notes derive the share of the outside register
[[timing.port]]
name = ["cfg_*", "start_*", "frame_sync", "group_id*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["busy*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["wr_valid", "wr_slot*", "wr_data*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = ["wr_full*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["sub_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 20.0]

# In capture scan_out also follows scan_en through its gate, so its budget
# counts from the rising edge, and the tester changes scan_en half a period
# from the capture edge
[[timing.port]]
name = ["scan_out*"]
modes = ["capture"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [20.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_buffer.read_gray", "u_buffer.u_write_port.write_gray", "u_buffer.u_clear.rd_cleared", "u_buffer.u_clear.rd_stopped", "u_buffer.u_clear.wr_cleared", "u_buffer.u_clear.wr_stopped"]
reason = "Gray-coded buffer pointers and the flags of the clear handshake, each through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_core_reset.u_sync.u_stage1", "u_core_reset.u_sync.u_stage2"]
reason = "raw core reset, asserted asynchronously and released through the group's synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mod_n"]
to = ["u_mod_reset.u_sync.u_stage1", "u_mod_reset.u_sync.u_stage2"]
reason = "raw mod reset, asserted asynchronously and released through the group's synchronizer"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_mod_n"]
reason = "capture: test_mode bypasses the reset synchronizers, so the raw resets, which the tester drives, reach every register and the clock gates' enables; the SDC bounds them by one core period, as in shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each change of clock domain and at each segment's end"

# ECO targets. No cell moves. The group may not draw more than release
# 1.1's 36.218 mW (run release-3); the top's aim counts the four groups.
# The ECO stays small, so that its review and its routing stay local: at
# most 5% of the 27,558 placed cells resized, 1% removed, and a tenth of
# the 29,489 nets routed again.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "power_mw"
max = 36.218

[[goal]]
figure = "cells_resized"
max = 1400

[[goal]]
figure = "cells_removed"
max = 280

[[goal]]
figure = "nets_rerouted"
max = 2950
