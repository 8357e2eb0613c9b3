# Extraction of a routed stage as sign-off makes it, with OpenROAD's own
# extractor on the stage's DEF. The router's extraction reads 11% more
# capacitance than this one on nets under 5 fF, and no option of
# extract_parasitics closes the gap.
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_STAGE)
set_thread_count $::env(FLOW_THREADS)

source flow/lib/kit.tcl
source flow/$level/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_lef $master]
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $build/$stage.def

extract_to_spef $stage {slow typ fast}
