# Stilt-SFB top level after ECO iq_swap (release 2.1, never released): sign-off
# configuration. It runs at commit 76e2367, where make builds the ECO.
include = "signoff/sfb_top.limits.toml"
design = "designs/sfb_top_iq_swap.json"
patience = 3

[files]
synth = "build/iq_swap/synth/synth.v"
def = "build/iq_swap/sfb_top/final.def"
gds = "build/iq_swap/sfb_top/final.gds"

# IQ_SWAP is added on release 2.0's routed top, whose views chip integration
# holds: its cells go into free sites and the groups are release 2.0's,
# unchanged. The router routes the ECO's 74 new and changed nets and also
# moves the wires of released nets beside the new cells, so 106 nets differ
# from release 2.0 and the goal on rerouted nets below is missed.
[frozen]
start = "build/sfb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "functional ECO on release 2.0's signed-off top: ports, pins, outline and every placed cell stay"

# The kit's corners time the functional mode. The shift and capture modes
# have the same cell libraries under corners of their own, so that the groups
# are timed there by their views of that mode: the shift views' scan pins
# have arcs, and the capture views' scan_en too.
[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[corner]]
name = "shift_slow_1p08V_125C"
role = "slow"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "shift_typ_1p20V_25C"
role = "typical"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "shift_fast_1p32V_m40C"
role = "fast"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[corner]]
name = "capture_slow_1p08V_125C"
role = "slow"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "capture_typ_1p20V_25C"
role = "typical"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "capture_fast_1p32V_m40C"
role = "fast"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/sfb_top_func.sdc", "constraints/sfb_top.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/sfb_top_shift.sdc", "constraints/sfb_top.sdc"]
corners = ["shift_slow_1p08V_125C", "shift_typ_1p20V_25C", "shift_fast_1p32V_m40C"]

[[mode]]
name = "capture"
sdc = ["constraints/sfb_top_capture.sdc", "constraints/sfb_top.sdc", "constraints/sfb_top_capture_scan.sdc"]
corners = ["capture_slow_1p08V_125C", "capture_typ_1p20V_25C", "capture_fast_1p32V_m40C"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "carrier_group"
lef = "build/carrier_group/carrier_group.lef"
gds = "build/carrier_group/final.gds"
lib = { slow = "build/carrier_group/carrier_group_slow_1p08V_125C.lib", typical = "build/carrier_group/carrier_group_typ_1p20V_25C.lib", fast = "build/carrier_group/carrier_group_fast_1p32V_m40C.lib", shift_slow_1p08V_125C = "build/carrier_group/carrier_group_shift_slow_1p08V_125C.lib", shift_typ_1p20V_25C = "build/carrier_group/carrier_group_shift_typ_1p20V_25C.lib", shift_fast_1p32V_m40C = "build/carrier_group/carrier_group_shift_fast_1p32V_m40C.lib", capture_slow_1p08V_125C = "build/carrier_group/carrier_group_capture_slow_1p08V_125C.lib", capture_typ_1p20V_25C = "build/carrier_group/carrier_group_capture_typ_1p20V_25C.lib", capture_fast_1p32V_m40C = "build/carrier_group/carrier_group_capture_fast_1p32V_m40C.lib" }

# Capture keeps the scan ports' budgets of shift, and the tester changes
# scan_en half a period from the capture edge
[[timing.port]]
name = ["scan_in*"]
modes = ["capture"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["capture"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [20.0, 20.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out to 0"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_fifo.rd_gray", "u_config_fifo.wr_gray", "u_config_fifo.u_clear.rd_cleared", "u_config_fifo.u_clear.rd_stopped", "u_config_fifo.u_clear.wr_cleared", "u_config_fifo.u_clear.wr_stopped", "u_time_counter.time_gray", "u_time_counter.time_valid", "u_time_receiver.u_sync_valid.u_stage2"]
reason = "Gray-coded FIFO pointers and time count, the time-valid flag and its acknowledgement, and the clear handshake's flags, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_fifo.g_word[*].word"]
reason = "configuration FIFO words, read only where the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_clock_reset.u_sync_core.u_sync.u_stage1", "u_clock_reset.u_sync_core.u_sync.u_stage2"]
reason = "raw core reset, released through the top's synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mod_n"]
to = ["u_clock_reset.u_sync_mod.u_sync.u_stage1", "u_clock_reset.u_sync_mod.u_sync.u_stage2"]
reason = "raw mod reset, released through the top's synchronizer"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_ncr_n"]
to = ["u_clock_reset.u_sync_ncr.u_sync.u_stage1", "u_clock_reset.u_sync_ncr.u_sync.u_stage2", "u_time_counter.time_valid"]
reason = "raw NCR reset: its synchronizer, and the time-valid flag, which it clears at once so that the core side drops the time before the counter restarts"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_core_n", "rst_mod_n"]
to = ["u_group*.rst_core_n", "u_group*.rst_mod_n"]
reason = "raw resets to the groups, which release them through their own synchronizers; checked at the group's level"

[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_core_n", "rst_mod_n", "rst_ncr_n"]
reason = "capture: test_mode bypasses the reset synchronizers, so the raw resets, which the tester drives, reach every register, the clock gates' enables and the groups' reset pins; the SDC bounds them by one core period, as in shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, at each change of clock domain and after the west band"

# The project's own four-state check of the patched RTL fails when an
# output loses its reset
[[fault]]
patch = "tests/cases/faults/unreset_out_valid.patch"
build = "make iq-swap-rtl"
command = "make iq-swap-four-state"
says = "XPROP FAIL"

# The bench's latency run fails when the composite leaves late
[[fault]]
patch = "tests/cases/faults/late_output.patch"
build = "make iq-swap-rtl"
fails = "bench:run/test=latency"

# The ECO's own targets: cells only added, no nets rerouted beyond the
# ECO's own, and the power aim of release 2.0 with the four groups
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 74

[[goal]]
figure = "power_mw"
max = 178.6

# Release 2.0's worst slacks (+0.653 and +0.061 ns), less the 10 ps that a
# new wire's coupling may take from a released neighbour
[[goal]]
figure = "setup_slack_ns"
min = 0.643

[[goal]]
figure = "hold_slack_ns"
min = 0.051
