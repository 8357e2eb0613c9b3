# Estimated wires of the global-route stage, for scripts/wire_spread.py:
# the estimate's SPEF at the slow corner, the global routes' guides and the
# per-layer values that the estimate took.
set corners {slow}
source flow/lib/common.tcl

set out $::env(SPREAD_DIR)
load_timed_stage 7_global_route
estimate_parasitics -global_routing -spef_file $out/estimate_slow.spef
write_guides $out/guides.txt

set stream [open $out/layer_values.tsv w]
foreach {layer values} [array get ::wire_layer_rc] {
  puts $stream [join [list $layer {*}$values $::corner_cap_scale(slow)] \t]
}
close $stream

# boxes of the macros and partitions, in um
set stream [open $out/macros.tsv w]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $stream [join [list [$inst getName] {*}[lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $v}]] \t]
  }
}
close $stream
