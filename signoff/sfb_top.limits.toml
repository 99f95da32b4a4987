# Stilt-SFB top level: limits from the Stilt-SFB requirements.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 14,000 cells of its own; the ceiling is twice that.
cells = 28000

[limits]
# The 2.5% static drop is shared between the levels: 1.5% here, 1.0% in each group.
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_mod"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_ncr"]
modes = ["func"]
period_ns = 37.037
uncertainty_ns = [0.05, 1.111]

# scan_clk runs every register in scan shift and in capture
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# West symbol stream, also the output budget of in_ready
[[timing.port]]
name = ["in_*"]
modes = ["func", "shift", "capture"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# East composite
[[timing.port]]
name = ["out_*"]
modes = ["func", "shift", "capture"]
output_ns = [0.0, 3.6]

# Scan ports, timed in shift only
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 12.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 12.0]

# Neighbours' drivers and loads
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Composite throughput of the workload run: 70 MS/s
[[goal]]
figure = "bench_composite_msps"
min = 70.0

# Outline at RTL freeze: four groups at 54% in one column with channels of at
# most 30 um, about 1.6 times as tall as wide (die 2,434.1 x 3,889.6 um).
[[goal]]
figure = "die_area_um2"
max = 9470000
