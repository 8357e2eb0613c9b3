kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling at twice the 14,000-cell estimate

[limits]
ir_drop_pct = 1.5              # half of the 3% rail budget, shared with the other level

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

# scan shift and capture at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# outline frozen with the RTL: 844.80 x 1,341.90 um
[[goal]]
figure = "die_area_um2"
min = 1133537
max = 1133737
