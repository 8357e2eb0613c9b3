# cavity pins

# South edge, in the west corridor, in the converter partition's order.
set south_pins {}
foreach bus {sample drive tune tune_valid} {
  lappend south_pins {*}[bus_bits $bus]
}
set corridor_end [place_pin_row $south_pins south $corridor_start $pin_pitch $south_pin_layer $pin_size]
if {$corridor_end > [expr {$capture_x - $macro_halo}]} {
  error "south pins end at $corridor_end um, past the corridor"
}

# North edge, grouped by the unit that serves them: the drive setpoint and
# voltages over the west logic, the program and clock in the middle, the
# register bus over the table column.
set north_groups {
  setpoint_i setpoint_q volt_i volt_q volt_valid
  frame freq_word core_clk core_rst_n test_mode scan_en scan_in scan_out
  capture_trigger rb_req rb_we rb_addr rb_wdata rb_ack rb_rdata
}
set north_pins {}
foreach group $north_groups {
  lappend north_pins {*}[bus_bits $group]
}

set placed [concat $south_pins $north_pins]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed} {
    error "port [$bterm getName] has no place on the edges"
  }
}

set north_span [expr {$core_width - 2 * $corridor_start}]
set north_pitch [row_pitch [llength $north_pins] $north_span]
set north_start [expr {$core_llx + ($core_width - $north_pitch * ([llength $north_pins] - 1)) / 2}]
place_pin_row $north_pins north $north_start $north_pitch $north_pin_layer $pin_size
