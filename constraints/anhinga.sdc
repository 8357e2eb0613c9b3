# Anhinga-LLRF top constraints, for the modes func, shift and capture
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift capture}} {
    error "anhinga.sdc: unknown mode '$mode'"
}

# clocks
if {$mode eq "func"} {
    set core_period 8.000
    set reg_period 20.0
} else {
    set core_period 40.0
    set reg_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
if {$mode eq "func"} {
    # Functional mode: no scan shift, and the clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: the resets come from their synchronizers.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # The tester holds the reset bypass on for the whole test.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Capture: flops take their functional input for one tester cycle.
    set_case_analysis 0 [get_ports scan_en]
    # The reset bypass stays on, so the reset pins drive the resets directly.
    set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads at the boundary
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# transition limits
# Data edges stay within 0.87 ns, a tenth of the 115 MHz period at which the
# limit was set, and so within the library's densely characterized points,
# which end at 1.263 ns before the last one at 2.507 ns. Clock edges are held nearer the bottom of the
# tables, because a slow clock edge turns into skew that differs between
# corners.
set_max_transition 0.87 [current_design]
set_max_transition -clock_path 0.35 [get_clocks {core_clk reg_clk}]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

set south_inputs [get_ports {cav*_sample*}]
set south_outputs [get_ports {cav*_drive* cav*_tune*}]
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set event_inputs [get_ports {evt_strobe evt_code*}]
set reset_inputs [get_ports {core_rst_n reg_rst_n}]

# Scan chain 10 runs on reg_clk and chains 0 to 9 on core_clk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set reg_scan_inputs [get_ports {scan_in[10]}]
set reg_scan_outputs [get_ports {scan_out[10]}]

if {$mode eq "func"} {
    # converter interface, south edge
    set_input_delay {*}$core_outside -max 3.1 $south_inputs
    set_input_delay {*}$core_outside -min 0.0 $south_inputs
    set_output_delay {*}$core_outside -max 3.1 $south_outputs
    set_output_delay {*}$core_outside -min 0.0 $south_outputs

    # register port, north edge
    set_input_delay {*}$reg_outside -max 9.0 $register_inputs
    set_input_delay {*}$reg_outside -min 0.0 $register_inputs
    set_output_delay {*}$reg_outside -max 9.0 $register_outputs
    set_output_delay {*}$reg_outside -min 0.0 $register_outputs

    # The scan pins are idle in this mode but keep a budget of half their
    # clock's period, so nothing at them is left untimed.
    set_input_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
    set_output_delay {*}$core_outside -max [expr {$core_period / 2}] $core_scan_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
    set_input_delay {*}$reg_outside -max [expr {$reg_period / 2}] $reg_scan_inputs
    set_input_delay {*}$reg_outside -min 0.0 $reg_scan_inputs
    set_output_delay {*}$reg_outside -max [expr {$reg_period / 2}] $reg_scan_outputs
    set_output_delay {*}$reg_outside -min 0.0 $reg_scan_outputs

    # The resets are asynchronous here and enter through their synchronizers.
    # Each is bounded to one period of its domain so that assertion reaches
    # the first stage within a cycle, and is free of hold because the
    # synchronizer resolves any edge.
    set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
    set_max_delay -ignore_clock_latency $reg_period -from [get_ports reg_rst_n]
    set_false_path -hold -from [get_ports reg_rst_n]
} else {
    # scan modes: every port 10 ns against its 40 ns tester clock, the resets too
    set core_inputs [concat $south_inputs $core_scan_inputs [get_ports core_rst_n]]
    set core_outputs [concat $south_outputs $core_scan_outputs]
    set reg_inputs [concat $register_inputs $reg_scan_inputs [get_ports reg_rst_n]]
    set reg_outputs [concat $register_outputs $reg_scan_outputs]
    set_input_delay {*}$core_outside -max 10.0 $core_inputs
    set_input_delay {*}$core_outside -min 0.0 $core_inputs
    set_output_delay {*}$core_outside -max 10.0 $core_outputs
    set_output_delay {*}$core_outside -min 0.0 $core_outputs
    set_input_delay {*}$reg_outside -max 10.0 $reg_inputs
    set_input_delay {*}$reg_outside -min 0.0 $reg_inputs
    set_output_delay {*}$reg_outside -max 10.0 $reg_outputs
    set_output_delay {*}$reg_outside -min 0.0 $reg_outputs
}

# timing events, asynchronous in every mode
# The strobe enters a two-register synchronizer, and the code is held for at
# least three core cycles while the strobe is high and is only read two edges
# after the strobe is first seen. One core period bounds both, and neither
# has a hold check because no edge of core_clk is related to them.
set_max_delay -ignore_clock_latency $core_period -from $event_inputs
set_false_path -hold -from $event_inputs

# register port crossing, in every mode
# The request and acknowledge levels go through two-register synchronizers,
# and the held address, data and read data are read only after the level
# that follows them has passed its synchronizer, two or more edges later.
# One core period bounds every path between the clocks in both directions,
# which keeps the skew between held bits far below the synchronizer delay.
# The clocks are unrelated, so the paths have no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
