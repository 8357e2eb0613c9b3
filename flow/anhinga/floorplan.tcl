# anhinga top floorplan

set block [ord::get_db_block]

set partitions {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [macro_instances]] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  error "expected 4 partitions, found [llength $partitions]"
}

# The row of partitions, with the edge distance on both sides, must span
# the frozen die exactly.
lassign [macro_size [lindex $partitions 0]] partition_w partition_h
set row_width [expr {2 * $partition_edge + 4 * $partition_w + 3 * $partition_gap}]
if {abs($row_width - $die_width) > 0.001} {
  error [format "the partition row needs a die %.2f um wide, the frozen die is %.2f um" $row_width $die_width]
}

# The partition pitch is a whole number of tracks, so every copy's pins
# land on the top's tracks in the same way.
set index 0
foreach inst $partitions {
  set x [expr {$partition_edge + $index * ($partition_w + $partition_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $partition_edge] -orientation R0 -exact
  incr index
}

# SRAMs in the north corners with their pins facing south into the strip.
set program [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist $program_pattern]
set post_mortem [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist $post_mortem_pattern]
lassign [macro_size $program] sram_w sram_h
set core_urx [expr {$core_llx + $core_width}]
set sram_y [snap_down [expr {$core_lly + $core_height - $sram_h}] $core_lly $row_height]
place_macro -macro_name [$program getName] -location [list $core_llx $sram_y] -orientation R0 -exact
place_macro -macro_name [$post_mortem getName] \
  -location [list [snap_down [expr {$core_urx - $sram_w}] $core_llx $site_width] $sram_y] -orientation R0 -exact
foreach inst [macro_instances] {
  $inst setPlacementStatus FIRM
}

# keep-outs
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [to_dbu $macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

source flow/anhinga/pins.tcl

# Top grid. TopMetal2 straps run over the whole die, and a grid on each
# partition joins them to its TopMetal1 supply pins. The core grid stops at
# the partitions' keep-outs, as it does at the SRAMs.
source flow/lib/power_grid.tcl
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_margin_offset \
  -nets VDD -number_of_straps 1
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}
define_pdn_grid -name partition -macro -cells $partition_master -halo $macro_halo -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
build_power_grid
