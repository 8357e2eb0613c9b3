# cavity floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# Cell area as after scan insertion, so that the outline holds the
# utilization once every flop is swapped for its scan twin.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set core_llx $core_margin_x
set core_lly $core_margin_y
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_rows [expr {int(ceil(($cell_area + $macro_area) / $utilization / $core_width / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.2f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / $core_width / $core_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly [expr {$core_llx + $core_width}] [expr {$core_lly + $core_height}]]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro column. The capture buffer runs along the south edge with its pins
# facing north, flush with the east edge, which leaves the west corridor
# for the cavity pins. The tables stack above its east end in pairs that
# face each other across a channel: the NCO table shares the capture
# buffer's channel, the calibration and bias tables share the next one.
set capture [find_macro $capture_master $capture_pattern]
set nco [find_macro $table_master $nco_pattern]
set calibration [find_macro $table_master $calibration_pattern]
set bias [find_macro $table_master $bias_pattern]

lassign [macro_size $capture] capture_w macro_h
lassign [macro_size $nco] table_w
set channel [expr {$channel_rows * $row_height}]
set core_urx [expr {$core_llx + $core_width}]

set capture_x [snap_down [expr {$core_urx - $capture_w}] $core_llx $site_width]
set capture_y $core_lly
set table_x [snap_down [expr {$core_urx - $table_w}] $core_llx $site_width]
set nco_y [snap_up [expr {$capture_y + $macro_h + $channel}] $core_lly $row_height]
set calibration_y [snap_up [expr {$nco_y + $macro_h}] $core_lly $row_height]
set bias_y [snap_up [expr {$calibration_y + $macro_h + $channel}] $core_lly $row_height]

place_macro -macro_name [$capture getName] -location [list $capture_x $capture_y] -orientation MX -exact
place_macro -macro_name [$nco getName] -location [list $table_x $nco_y] -orientation R0 -exact
place_macro -macro_name [$calibration getName] -location [list $table_x $calibration_y] -orientation MX -exact
place_macro -macro_name [$bias getName] -location [list $table_x $bias_y] -orientation R0 -exact
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# Keep-out round each macro. The rows are cut so that no cell is legalized
# there, and a placement blockage keeps global placement out as well.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [to_dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

source flow/cavity/pins.tcl
source flow/lib/power_grid.tcl
pdngen
