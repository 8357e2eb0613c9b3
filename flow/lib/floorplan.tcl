source flow/lib/common.tcl
source flow/lib/pins.tcl

read_verilog $::env(FLOW_NETLIST)
link_design $level
read_constraints

# Outline, frozen with the RTL. The level's settings give the die and the
# core as fixed figures, so a new netlist moves the utilization and never
# the outline.
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly [expr {$core_llx + $core_width}] [expr {$core_lly + $core_height}]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um at (%.2f, %.2f)" \
  $die_width $die_height $core_width $core_height $core_llx $core_lly]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/$level/floorplan.tcl

save_stage 1_floorplan
