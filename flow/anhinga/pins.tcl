# anhinga top pins

# South edge. Each cavity's pins sit right below the same pins of its
# partition, in the converter partition's order, and core_clk enters in the
# channel between the cavity 1 and cavity 2 groups.
set die_bottom [expr {[[$block getDieArea] yMin] / double([$block getDbUnitsPerMicron])}]
set index 0
foreach inst $partitions {
  foreach bus {sample drive tune tune_valid} {
    foreach port [bus_bits cav${index}_$bus] {
      set bit [string map [list cav${index}_ ""] $port]
      set box [[$inst findITerm $bit] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      place_pin -pin_name $port -layer $south_pin_layer -location [list $x $die_bottom] \
        -pin_size $pin_size -force_to_die_boundary
    }
  }
  incr index
}
set clock_x [expr {$partition_edge + 2 * $partition_w + 1.5 * $partition_gap}]
place_pin_row core_clk south [expr {round($clock_x / $track_x) * $track_x}] 0 $south_pin_layer $pin_size

# North edge, in the middle between the SRAMs: the register port, then the
# events, resets and test controls.
set north_groups {
  reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
  evt_strobe evt_code core_rst_n test_mode scan_en scan_in scan_out
}
set north_pins {}
foreach group $north_groups {
  lappend north_pins {*}[bus_bits $group]
}
set placed $north_pins
lappend placed core_clk
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ni {POWER GROUND} && $name ni $placed && ![string match cav* $name]} {
    error "port $name has no place on the edges"
  }
}
set north_span [expr {$north_pin_pitch * ([llength $north_pins] - 1)}]
set north_start [expr {$core_llx + ($core_width - $north_span) / 2}]
place_pin_row $north_pins north $north_start $north_pin_pitch $north_pin_layer $pin_size
