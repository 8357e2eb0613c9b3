source flow/lib/common.tcl
source flow/$level/spares.tcl

load_stage 4_scan_stitch
set_routing_layers -signal $min_signal_layer-$max_signal_layer

# The chains are stitched, so the spares stay out of them.
source flow/lib/spares.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports

# Sign-off wants a buffer on every input port that switches. A port that
# global placement had already buffered gets none from buffer_ports, and
# setup repair after the clock tree took such a buffer out on seven
# evt_code pins at the top, so those buffers are kept from repair.
foreach port [get_ports -filter "direction == input"] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  if {[llength $loads] == 1} {
    set cell [get_cells -of_objects $loads]
    if {[string match sg13g2_buf_* [get_property $cell ref_name]] && ![string match input* [get_full_name $cell]]} {
      set_dont_touch $cell
    }
  }
}
repair_design
repair_scan_enable
estimate_parasitics -placement
report_design_area

# legal rows
detailed_placement
optimize_mirroring
check_placement -verbose

# The revision cells stay where the pairs now stand, so that later
# legalization cannot part them.
foreach inst $revision_cells {
  $inst setPlacementStatus LOCKED
}

save_stage 5_place

# netlist of the placed design, for the equivalence check
write_verilog $build/5_place.v
