include = "signoff/anhinga.limits.toml"
name = "anhinga"
design = "$build/eco/$eco/anhinga.json"

# A metal-only change of release 1.3, built by make metal-eco-anhinga on
# release 1.3's layout and on the partition's change. make signoff-metal
# names the change and the build folder.
[vars]
eco = "revision1"
build = "build"

[files]
synth = "$build/eco/$eco/synth/anhinga/synth.v"
def = "$build/eco/$eco/anhinga/final.def"
gds = "$build/eco/$eco/anhinga/final.gds"

# Ports, cells, pins and outline stay as released. The layers named here are
# those that must not change: the wiring may change on Metal1 to Metal4 and
# Via1 to Via3 alone.
[frozen]
start = "$build/release-1.3/source/build/anhinga/final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change keeps the masks of the cells and of Metal5 and above"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The partition with its own change, hardened once and placed four times.
# Its sign-off run is the one that make signoff-metal starts first.
[[macro]]
name = "cavity"
lef = "$build/eco/$eco/cavity/cavity.lef"
gds = "$build/eco/$eco/cavity/final.gds"
lib = { slow = "$build/eco/$eco/cavity/cavity_slow.lib", typical = "$build/eco/$eco/cavity/cavity_typ.lib", fast = "$build/eco/$eco/cavity/cavity_fast.lib" }
report = "$build/eco/$eco/signoff_cavity/report.json"

# The scan pins are idle in functional mode and get half their clock's period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# modes
[[mode]]
name = "func"
sdc = ["constraints/anhinga.sdc"]
vars = { SDC_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/anhinga.sdc"]
vars = { SDC_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/anhinga.sdc"]
vars = { SDC_MODE = "capture" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped after the floorplan and the chains stitched after global placement"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n"]
modes = ["shift", "capture"]
reason = "with test_mode high the reset pins drive the resets directly, and the tester times them against its own clock"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside pins, each taken only by the reset synchronizer of its own domain"

# timing events
[[crossing]]
scheme = "synchroniser"
from = ["evt_strobe"]
reason = "outside pin, asynchronous to core_clk"

[[crossing]]
scheme = "qualified"
from = ["evt_code"]
reason = "the code is held while the strobe is high and is read only at the edge after the synchronized strobe rises"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request"]
reason = "request level of the four-phase handshake, reg_clk to core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.acknowledge", "u_register_port.busy"]
reason = "acknowledge and busy levels of the four-phase handshake, core_clk to reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rst_q"]
reason = "synchronized core reset as a level into reg_clk, which holds a request while the core is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_we", "u_register_port.held_addr", "u_register_port.held_wdata"]
reason = "held while the request level is up, and loaded into core_clk only when the synchronized request starts the access"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.held_rdata"]
reason = "held while the acknowledge level is up, and loaded into reg_clk only when the synchronized acknowledge completes the access"

# coverage
[[coverage.exclude]]
module = "square_root"
text = ["if (!active[s]) begin"]
reason = "at LOOP_RATIO = 8 the eight steps of a frame run two slices each, all 16 iterations, so no slice is ever idle"

[[coverage.exclude]]
module = "cordic_rotate"
text = ["if (index < CORDIC_STEPS) begin"]
reason = "angle_of is called only inside the guard c * SLICES + s < CORDIC_STEPS, so its index is always below 14"

# power
# The supply reaches the block only at the two ends of each TopMetal2
# strap, where the chip's own straps continue them to its pads. Feeding the
# whole length of every strap, as the default does, would hide the drop
# along the straps.
[power]
sources.VDD = [
    ["TopMetal2", 3.0, 22.00], ["TopMetal2", 3511.5, 22.00],
    ["TopMetal2", 3.0, 37.80], ["TopMetal2", 3511.5, 37.80],
    ["TopMetal2", 3.0, 88.20], ["TopMetal2", 3511.5, 88.20],
    ["TopMetal2", 3.0, 138.60], ["TopMetal2", 3511.5, 138.60],
    ["TopMetal2", 3.0, 189.00], ["TopMetal2", 3511.5, 189.00],
    ["TopMetal2", 3.0, 239.40], ["TopMetal2", 3511.5, 239.40],
    ["TopMetal2", 3.0, 289.80], ["TopMetal2", 3511.5, 289.80],
    ["TopMetal2", 3.0, 340.20], ["TopMetal2", 3511.5, 340.20],
    ["TopMetal2", 3.0, 390.60], ["TopMetal2", 3511.5, 390.60],
    ["TopMetal2", 3.0, 441.00], ["TopMetal2", 3511.5, 441.00],
    ["TopMetal2", 3.0, 491.40], ["TopMetal2", 3511.5, 491.40],
    ["TopMetal2", 3.0, 541.80], ["TopMetal2", 3511.5, 541.80],
    ["TopMetal2", 3.0, 592.20], ["TopMetal2", 3511.5, 592.20],
    ["TopMetal2", 3.0, 642.60], ["TopMetal2", 3511.5, 642.60],
    ["TopMetal2", 3.0, 693.00], ["TopMetal2", 3511.5, 693.00],
    ["TopMetal2", 3.0, 743.40], ["TopMetal2", 3511.5, 743.40],
    ["TopMetal2", 3.0, 793.80], ["TopMetal2", 3511.5, 793.80],
    ["TopMetal2", 3.0, 844.20], ["TopMetal2", 3511.5, 844.20],
    ["TopMetal2", 3.0, 894.60], ["TopMetal2", 3511.5, 894.60],
    ["TopMetal2", 3.0, 945.00], ["TopMetal2", 3511.5, 945.00],
    ["TopMetal2", 3.0, 995.40], ["TopMetal2", 3511.5, 995.40],
    ["TopMetal2", 3.0, 1045.80], ["TopMetal2", 3511.5, 1045.80],
    ["TopMetal2", 3.0, 1096.20], ["TopMetal2", 3511.5, 1096.20],
    ["TopMetal2", 3.0, 1146.60], ["TopMetal2", 3511.5, 1146.60],
    ["TopMetal2", 3.0, 1197.00], ["TopMetal2", 3511.5, 1197.00],
    ["TopMetal2", 3.0, 1247.40], ["TopMetal2", 3511.5, 1247.40],
    ["TopMetal2", 3.0, 1297.80], ["TopMetal2", 3511.5, 1297.80],
    ["TopMetal2", 3.0, 1348.20], ["TopMetal2", 3511.5, 1348.20],
    ["TopMetal2", 3.0, 1398.60], ["TopMetal2", 3511.5, 1398.60],
    ["TopMetal2", 3.0, 1449.00], ["TopMetal2", 3511.5, 1449.00],
    ["TopMetal2", 3.0, 1499.40], ["TopMetal2", 3511.5, 1499.40],
    ["TopMetal2", 3.0, 1549.80], ["TopMetal2", 3511.5, 1549.80],
    ["TopMetal2", 3.0, 1600.20], ["TopMetal2", 3511.5, 1600.20],
    ["TopMetal2", 3.0, 1650.60], ["TopMetal2", 3511.5, 1650.60],
    ["TopMetal2", 3.0, 1701.00], ["TopMetal2", 3511.5, 1701.00],
    ["TopMetal2", 3.0, 1751.40], ["TopMetal2", 3511.5, 1751.40],
]
sources.VSS = [
    ["TopMetal2", 3.0, 12.60], ["TopMetal2", 3511.5, 12.60],
    ["TopMetal2", 3.0, 63.00], ["TopMetal2", 3511.5, 63.00],
    ["TopMetal2", 3.0, 113.40], ["TopMetal2", 3511.5, 113.40],
    ["TopMetal2", 3.0, 163.80], ["TopMetal2", 3511.5, 163.80],
    ["TopMetal2", 3.0, 214.20], ["TopMetal2", 3511.5, 214.20],
    ["TopMetal2", 3.0, 264.60], ["TopMetal2", 3511.5, 264.60],
    ["TopMetal2", 3.0, 315.00], ["TopMetal2", 3511.5, 315.00],
    ["TopMetal2", 3.0, 365.40], ["TopMetal2", 3511.5, 365.40],
    ["TopMetal2", 3.0, 415.80], ["TopMetal2", 3511.5, 415.80],
    ["TopMetal2", 3.0, 466.20], ["TopMetal2", 3511.5, 466.20],
    ["TopMetal2", 3.0, 516.60], ["TopMetal2", 3511.5, 516.60],
    ["TopMetal2", 3.0, 567.00], ["TopMetal2", 3511.5, 567.00],
    ["TopMetal2", 3.0, 617.40], ["TopMetal2", 3511.5, 617.40],
    ["TopMetal2", 3.0, 667.80], ["TopMetal2", 3511.5, 667.80],
    ["TopMetal2", 3.0, 718.20], ["TopMetal2", 3511.5, 718.20],
    ["TopMetal2", 3.0, 768.60], ["TopMetal2", 3511.5, 768.60],
    ["TopMetal2", 3.0, 819.00], ["TopMetal2", 3511.5, 819.00],
    ["TopMetal2", 3.0, 869.40], ["TopMetal2", 3511.5, 869.40],
    ["TopMetal2", 3.0, 919.80], ["TopMetal2", 3511.5, 919.80],
    ["TopMetal2", 3.0, 970.20], ["TopMetal2", 3511.5, 970.20],
    ["TopMetal2", 3.0, 1020.60], ["TopMetal2", 3511.5, 1020.60],
    ["TopMetal2", 3.0, 1071.00], ["TopMetal2", 3511.5, 1071.00],
    ["TopMetal2", 3.0, 1121.40], ["TopMetal2", 3511.5, 1121.40],
    ["TopMetal2", 3.0, 1171.80], ["TopMetal2", 3511.5, 1171.80],
    ["TopMetal2", 3.0, 1222.20], ["TopMetal2", 3511.5, 1222.20],
    ["TopMetal2", 3.0, 1272.60], ["TopMetal2", 3511.5, 1272.60],
    ["TopMetal2", 3.0, 1323.00], ["TopMetal2", 3511.5, 1323.00],
    ["TopMetal2", 3.0, 1373.40], ["TopMetal2", 3511.5, 1373.40],
    ["TopMetal2", 3.0, 1423.80], ["TopMetal2", 3511.5, 1423.80],
    ["TopMetal2", 3.0, 1474.20], ["TopMetal2", 3511.5, 1474.20],
    ["TopMetal2", 3.0, 1524.60], ["TopMetal2", 3511.5, 1524.60],
    ["TopMetal2", 3.0, 1575.00], ["TopMetal2", 3511.5, 1575.00],
    ["TopMetal2", 3.0, 1625.40], ["TopMetal2", 3511.5, 1625.40],
    ["TopMetal2", 3.0, 1675.80], ["TopMetal2", 3511.5, 1675.80],
    ["TopMetal2", 3.0, 1726.20], ["TopMetal2", 3511.5, 1726.20],
]
