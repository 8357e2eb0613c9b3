# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. The rails are horizontal like the Metal5 stripes, so they never
# cross them and reach TopMetal1 through via stacks of their own. A
# connection from Metal1 to Metal5 would make no via at all, and the grid
# generator then stops with "unable to repair all channels".
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
set tm1_spacing_option {}
if {[info exists tm1_spacing]} {
  set tm1_spacing_option [list -spacing $tm1_spacing]
}
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset \
  {*}$tm1_spacing_option
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
if {[info exists m5_pitch]} {
  add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
  add_pdn_connect -grid core -layers {Metal5 TopMetal1}
}

# SRAM grids
define_pdn_grid -name sram -macro -cells $sram_masters -halo $macro_halo -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset [expr {$sram_m5_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# The grid generator can remove rows whose rails it finds cut off, and warns
# only. The stage stops instead, because those rows are keep-outs that no
# floorplan asked for.
proc row_length {} {
  set length 0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    incr length [expr {[$box xMax] - [$box xMin]}]
  }
  return $length
}

proc build_power_grid {} {
  set before [row_length]
  pdngen
  set after [row_length]
  if {$after != $before} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    error [format "the grid removed %.2f um of rows" [expr {($before - $after) / double($micron)}]]
  }
}
