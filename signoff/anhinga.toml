include = "signoff/anhinga.limits.toml"
design = "design.json"

[files]
synth = "build/anhinga/synth.v"
def = "build/anhinga/final.def"
gds = "build/anhinga/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the partition, hardened once and placed four times
[[macro]]
name = "cavity"
lef = "build/cavity/cavity.lef"
gds = "build/cavity/final.gds"
lib = { slow = "build/cavity/cavity_slow.lib", typical = "build/cavity/cavity_typ.lib", fast = "build/cavity/cavity_fast.lib" }

# The scan pins are idle in functional mode and get half their clock's period.
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 4.348]
output_ns = [0.0, 4.348]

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
