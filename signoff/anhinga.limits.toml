kind = "block"
kit = "ihp-sg13g2"
cells = 29000                  # ceiling at twice the 14,500-cell estimate

[limits]
ir_drop_pct = 1.5              # half of the 3% rail budget, shared with the other level

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.26]

# scan shift and capture at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# converter interface, south edge
[[timing.port]]
name = ["cav*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

# register port, north edge
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# testbench figures from the workload run
[[goal]]
figure = "bench_loop_latency_cycles"
max = 43

[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_update_interval_cycles"
max = 8

# outline frozen with the RTL: 3,514.56 x 1,757.70 um
[[goal]]
figure = "die_area_um2"
min = 6177441
max = 6177641
