include = "signoff/cavity.limits.toml"
design = "designs/cavity.json"

[files]
synth = "build/cavity/synth.v"
def = "build/cavity/final.def"
gds = "build/cavity/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# only in the top's RTL, which the testbench around the partition runs
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition's own ports, which the top's testbench drives only as the
# top does: strobes and accesses at the edges around the core reset.
[[extra_bench]]
top = "cavity_tb"
files = ["tb/cavity_tb.sv"]
plusargs = ["+test=reset_edges"]

# Port budgets of the partition, derived from the top's in its constraints.
# Every port meets a register on the partition side.
[[timing.port]]
name = ["sample", "drive", "tune", "tune_valid"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["core_rst_n", "frame", "freq_word", "setpoint_i", "setpoint_q", "rb_req", "rb_we", "rb_addr", "rb_wdata",
        "capture_trigger", "scan_in", "volt_i", "volt_q", "volt_valid", "rb_ack", "rb_rdata", "scan_out"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# modes
[[mode]]
name = "func"
sdc = ["constraints/cavity.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cavity.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/cavity.sdc"]
vars = { SDC_MODE = "capture" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped after the floorplan and the chains stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's resets come from the top, which alone uses the reset bypass"
