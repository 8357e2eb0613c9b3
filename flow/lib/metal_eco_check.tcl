# Checks of a metal-only change on its spliced DEF, and the database and
# netlist that the views and reports read
source flow/lib/common.tcl

read_def $build/9_eco.def
write_db $build/9_eco.odb
write_verilog -remove_cells $fill_cells $build/9_eco.v

drt::check_drc -output_file $build/9_eco_check_drc.rpt
set antennas [check_antennas -report_file $build/9_eco_antenna.rpt]

set stream [open $build/9_eco_check_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
puts "metal eco: $markers router violations, $antennas antenna violations"
if {$markers > 0 || $antennas > 0} {
  error "the metal-only change of $level is not clean"
}
