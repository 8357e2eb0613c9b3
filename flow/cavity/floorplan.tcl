# cavity floorplan

set block [ord::get_db_block]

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
build_power_grid
