# Carrier group partition: limits from the Stilt-SFB requirements.
kind = "block"
kit = "ihp-sg13g2"

# Planned size about 18,000 cells; the ceiling is twice that.
cells = 36000

[limits]
# The 2.5% static drop is shared between the levels: 1.0% here, 1.5% at the top.
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# scan_clk runs every register in scan shift and in capture
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at RTL freeze: the core holds cells and macros at 54%, its height
# set by the top's 1.6:1 column (group die 1,354.1 x 933.7 um).
[[goal]]
figure = "die_area_um2"
max = 1265000
