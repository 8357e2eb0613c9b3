# Layout picture from a stage's DEF. The router's database format is not
# read by the open tools, so the picture starts from the DEF.
source flow/lib/kit.tcl
source flow/$::env(FLOW_LEVEL)/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_lef $master]
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Spare clusters, each marked by a box on TopMetal1, which carries no wire
# of the partition and few of the top. The boxes exist in this session only.
set block [ord::get_db_block]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c([0-9]{2})_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      set corners [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    dict set clusters $cluster $corners
  }
}
set layer [[ord::get_db_tech] findLayer TopMetal1]
dict for {cluster corners} $clusters {
  lassign $corners x0 y0 x1 y1
  odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}
puts "picture: [dict size $clusters] spare clusters marked"

set width 1400
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
