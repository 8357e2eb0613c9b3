# Cavity partition constraints, for the modes func, shift and capture
set mode func
if {[info exists ::env(SDC_MODE)]} {
    set mode $::env(SDC_MODE)
}
if {$mode ni {func shift capture}} {
    error "cavity.sdc: unknown mode '$mode'"
}

# core clock
if {$mode eq "func"} {
    set core_period 8.000
} else {
    set core_period 40.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.26 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# The partition reads only scan_en. Its resets come from the top, which also
# owns the test_mode bypass, so test_mode has no case analysis here.
if {$mode eq "shift"} {
    # Shift: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Functional and capture cycles: flops take their functional input.
    set_case_analysis 0 [get_ports scan_en]
}

# drivers and loads at the boundary
# Views for the top are written with the variable SDC_NO_DRIVER set, because a
# driving cell would be counted into every arc of the view.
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
set_max_transition -clock_path 0.35 [get_clocks core_clk]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set south_inputs [get_ports sample*]
set south_outputs [get_ports {drive* tune*}]
set north_inputs [get_ports {core_rst_n frame freq_word* setpoint_* rb_req rb_we rb_addr* rb_wdata* capture_trigger scan_in*}]
set north_outputs [get_ports {volt_* rb_ack rb_rdata* scan_out*}]

if {$mode eq "func"} {
    # South edge. The top gives its cav* pins 3.1 ns outside and we add
    # 0.4 ns for its short run from the pin cluster under our corridor,
    # which is a port buffer and under 100 um of wire.
    set_input_delay {*}$core_outside -max 3.5 $south_inputs
    set_input_delay {*}$core_outside -min 0.0 $south_inputs
    set_output_delay {*}$core_outside -max 3.5 $south_outputs
    set_output_delay {*}$core_outside -min 0.0 $south_outputs

    # North edge. Each of these pins meets a register on our side, the
    # register bus's request, write flag and address also through the
    # small decode of the read selects, so the top gets the larger share of
    # the 8.000 ns period:
    #   inputs:  top register and up to 1.4 mm of buffered wire, 5.0 ns,
    #            which leaves us 8.000 - 5.0 - 0.26 = 2.74 ns
    #   outputs: our register, then the top's wires and the four-way vector
    #            sum or the register-bus read mux, 6.0 ns, which leaves us
    #            8.000 - 6.0 - 0.26 = 1.74 ns for clock-to-output and buffering
    # The synchronized reset is one of these inputs, since it leaves a
    # register of the top's reset synchronizer.
    set_input_delay {*}$core_outside -max 5.0 $north_inputs
    set_input_delay {*}$core_outside -min 0.0 $north_inputs
    set_output_delay {*}$core_outside -max 6.0 $north_outputs
    set_output_delay {*}$core_outside -min 0.0 $north_outputs
} else {
    # scan modes: every port 10 ns against the 40 ns tester clock
    set_input_delay {*}$core_outside -max 10.0 [concat $south_inputs $north_inputs]
    set_input_delay {*}$core_outside -min 0.0 [concat $south_inputs $north_inputs]
    set_output_delay {*}$core_outside -max 10.0 [concat $south_outputs $north_outputs]
    set_output_delay {*}$core_outside -min 0.0 [concat $south_outputs $north_outputs]
}
