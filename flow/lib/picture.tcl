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

set width 1400
if {[info exists ::env(FLOW_PICTURE_WIDTH)]} {
  set width $::env(FLOW_PICTURE_WIDTH)
}
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PICTURE)
