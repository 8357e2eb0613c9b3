include = "signoff/cavity.limits.toml"
name = "cavity"
design = "$build/eco/$eco/cavity.json"

# A metal-only change of release 1.3, built by make metal-eco-cavity on
# release 1.3's layout. make signoff-metal names the change and the build
# folder.
[vars]
eco = "revision1"
build = "build"

[files]
synth = "$build/eco/$eco/synth/cavity/synth.v"
def = "$build/eco/$eco/cavity/final.def"
gds = "$build/eco/$eco/cavity/final.gds"

# Ports, cells, pins and outline stay as released. The layers named here are
# those that must not change: the wiring may change on Metal1 to Metal4 and
# Via1 to Via3 alone.
[frozen]
start = "$build/release-1.3/source/build/cavity/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change keeps the masks of the cells and of Metal5 and above"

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
