# Timing of one level alone from its hand-off netlist and parasitics
foreach name {LEVEL_TOP LEVEL_NETLIST LEVEL_SPEF LEVEL_MACROS LEVEL_SDC LEVEL_CORNER LEVEL_REPORT
              LEVEL_THREADS SDC_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "level: $name is not set"
  }
}
set top $::env(LEVEL_TOP)
set corner $::env(LEVEL_CORNER)
set mode $::env(SDC_MODE)
set prefix "level: $top $mode $corner"
if {[llength [info commands set_thread_count]]} {
  set_thread_count $::env(LEVEL_THREADS)
}

# Hardened blocks below this level, as LEF and Liberty pairs of the corner
set block_lefs {}
set block_libs {}
if {[info exists ::env(LEVEL_BLOCKS)]} {
  foreach {lef lib} $::env(LEVEL_BLOCKS) {
    lappend block_lefs $lef
    lappend block_libs $lib
  }
}

# inputs
foreach path [concat [list $::env(LEVEL_NETLIST) $::env(LEVEL_SPEF) $::env(LEVEL_SDC)] $block_lefs $block_libs] {
  if {![file readable $path] || [file size $path] == 0} {
    error "$prefix: $path is missing or empty"
  }
}

# physical views
source flow/lib/kit.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach master $::env(LEVEL_MACROS) {
  read_lef [sram_lef $master]
}
foreach lef $block_lefs {
  read_lef $lef
}

# libraries of one corner
set libraries [list $cell_lib($corner)]
foreach master $::env(LEVEL_MACROS) {
  lappend libraries $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
foreach library [concat $libraries $block_libs] {
  read_liberty $library
}

# netlist
# A cell in no Liberty file would stand as an empty box and hide its paths,
# so the link is logged and any such cell fails the check.
read_verilog $::env(LEVEL_NETLIST)
set link_log [file rootname $::env(LEVEL_REPORT)]_link.log
log_begin $link_log
link_design $top
log_end
set stream [open $link_log]
set boxes [regexp -all -inline -line {^.*(?:black box|not found|no liberty cell).*$} [read $stream]]
close $stream
if {[llength $boxes]} {
  error "$prefix: the design does not link:\n[join $boxes \n]"
}
foreach lib $block_libs {
  set stream [open $lib]
  set found [regexp -line {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} [read $stream] -> block]
  close $stream
  if {!$found} {
    error "$prefix: no cell in $lib"
  }
  set copies [llength [get_cells -quiet -filter "ref_name == $block" *]]
  if {$copies < 1} {
    error "$prefix: no instance of the block in $lib"
  }
  puts "$prefix: $copies instances of $block timed from its Liberty view"
}

# parasitics
read_spef $::env(LEVEL_SPEF)
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> count] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "$prefix: cannot read the parasitic annotation report:\n$annotation"
}

# A driver whose net has no load has no wire to extract, so it is listed but
# not counted.
set unannotated {}
set unloaded {}
set listing 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set listing 1
    continue
  }
  if {[regexp {^Found} $line]} {
    set listing 0
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "$prefix: cannot find the unannotated driver $name"
  }
  # A pin with no net at all reads as NULL once the LEF views are read.
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] + [llength $unloaded] != $count} {
  error "$prefix: the annotation report lists [expr {[llength $unannotated] + [llength $unloaded]}] drivers, not $count"
}
puts "$prefix: [llength $unannotated] unannotated and $partial partly annotated drivers,\
      [llength $unloaded] drivers without load"
foreach name $unannotated {
  puts "$prefix: no parasitics at $name"
}

# constraints
# They are read into a log, so that a line that matches nothing fails.
set ::clock_tree_built 1
set log [file rootname $::env(LEVEL_REPORT)]_sdc.log
log_begin $log
read_sdc $::env(LEVEL_SDC)
log_end
set stream [open $log]
set misses [regexp -all -inline -line {^.*(?:not found|does nothing).*$} [read $stream]]
close $stream
if {[llength $misses]} {
  error "$prefix: constraints match nothing:\n[join $misses \n]"
}
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  puts [format "%s: %s period %.3f ns" $prefix [get_name $clock] [get_property $clock period]]
}

# report
set report $::env(LEVEL_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -violators -digits 3 >> $report
set failed 0
foreach {side label} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set violations [sta::endpoint_violation_count $side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "$prefix: no $label path was timed"
  }
  puts [format "%s %s worst slack %.3f ns, %d violating endpoints" $prefix $label $slack $violations]
  if {$slack < 0 || $violations > 0} {
    set failed 1
  }
}
if {[llength $unannotated] > 0 || $partial > 0} {
  set failed 1
}

if {$failed} {
  puts "$prefix FAIL"
  exit 1
}
puts "$prefix pass"
