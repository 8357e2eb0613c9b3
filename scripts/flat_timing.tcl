# Flat timing of the top with every partition copy linked from its own netlist
foreach name {FLAT_TOP FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF
              FLAT_PARTITIONS FLAT_MACROS FLAT_SDC FLAT_CORNER FLAT_REPORT FLAT_THREADS SDC_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat: $name is not set"
  }
}
set corner $::env(FLAT_CORNER)
set mode $::env(SDC_MODE)
if {[llength [info commands set_thread_count]]} {
  set_thread_count $::env(FLAT_THREADS)
}

# inputs
foreach path [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) $::env(FLAT_PARTITION_NETLIST) \
                  $::env(FLAT_PARTITION_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $path] || [file size $path] == 0} {
    error "flat: $path is missing or empty"
  }
}

# libraries of one corner
source flow/lib/kit.tcl
set libraries [list $cell_lib($corner)]
foreach master $::env(FLAT_MACROS) {
  lappend libraries $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
foreach library $libraries {
  read_liberty $library
}

# netlists, linked from Liberty alone
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# The link is logged, so that a cell in no Liberty file, which would stand
# as an empty box, fails the check.
set link_log [file rootname $::env(FLAT_REPORT)]_link.log
log_begin $link_log
link_design $::env(FLAT_TOP)
log_end
set stream [open $link_log]
set boxes [regexp -all -inline -line {^.*(?:black box|not found).*$} [read $stream]]
close $stream
if {[llength $boxes]} {
  error "flat: the design does not link:\n[join $boxes \n]"
}
foreach instance $::env(FLAT_PARTITIONS) {
  set count [llength [get_cells -quiet $instance/*]]
  if {$count < 1000} {
    error "flat: $instance holds $count cells, not a linked partition"
  }
}

# parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $::env(FLAT_PARTITIONS) {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> count] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "flat: cannot read the parasitic annotation report:\n$annotation"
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
    error "flat: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    lappend unloaded $name
  } else {
    lappend unannotated $name
  }
}
if {[llength $unannotated] + [llength $unloaded] != $count} {
  error "flat: the annotation report lists [expr {[llength $unannotated] + [llength $unloaded]}] drivers, not $count"
}
puts "flat: $mode $corner: [llength $unannotated] unannotated and $partial partly annotated drivers"
foreach name $unannotated {
  puts "flat: no parasitics at $name"
}
foreach name $unloaded {
  puts "flat: $name drives no load"
}

# Constraints are read into a log, so that a line that matches nothing fails.
set ::clock_tree_built 1
set log [file rootname $::env(FLAT_REPORT)]_sdc.log
log_begin $log
read_sdc $::env(FLAT_SDC)
log_end
set stream [open $log]
set misses [regexp -all -inline -line {^.*(?:not found|does nothing).*$} [read $stream]]
close $stream
if {[llength $misses]} {
  error "flat: constraints match nothing:\n[join $misses \n]"
}
set_propagated_clock [all_clocks]

# report
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $report
report_check_types -violators -digits 3 >> $report
set failed 0
foreach {side label} {max setup min hold} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set count [sta::endpoint_violation_count $side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "flat: no $label path was timed"
  }
  puts [format "flat: %s %s %s worst slack %.3f ns, %d violating endpoints" $mode $corner $label $slack $count]
  if {$slack < 0 || $count > 0} {
    set failed 1
  }
}
if {[llength $unannotated] > 0 || $partial > 0} {
  set failed 1
}
# Reset assertion. The core reset asserts on a clock edge, and every SRAM
# wrapper clears its enable register from the reset net on the next edge, so
# the macro performs the access it had already captured and then no other,
# whatever the logic in front of the wrapper does while it clears. That holds
# when the reset reaches every enable register within the cycle, which is an
# ordinary path from the core reset register, checked here one by one.
if {[info exists ::env(FLAT_RESET_ASSERTION)] && $::env(FLAT_RESET_ASSERTION) eq "1"} {
  set source [get_cells -quiet -hierarchical *core_reset_sync*rst_q*]
  if {[llength $source] != 1} {
    error "flat: expected one core reset register, found [llength $source]"
  }
  set macros {}
  foreach master $::env(FLAT_MACROS) {
    set macros [concat $macros [get_cells -quiet -hierarchical -filter "ref_name == $master"]]
  }
  if {[llength $macros] != 18} {
    error "flat: found [llength $macros] SRAMs, not 18"
  }
  set enables {}
  foreach macro $macros {
    # back through the hold and repair buffers to the enable register
    set net [get_nets -quiet -of_objects [get_pins [get_full_name $macro]/A_MEN]]
    set register ""
    for {set depth 0} {$depth < 40 && $net ne ""} {incr depth} {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        break
      }
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {[string match *df* $master]} {
        set register $cell
        break
      }
      if {![regexp {^sg13g2_(buf|inv)_} $master]} {
        break
      }
      set net [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
    if {$register eq ""} {
      error "flat: no enable register found in front of [get_full_name $macro]/A_MEN"
    }
    lappend enables [get_pins [get_full_name $register]/D]
  }
  set worst 1e9
  foreach pin $enables {
    set paths [find_timing_paths -path_delay max -from $source -to $pin]
    if {![llength $paths]} {
      error "flat: the core reset does not reach [get_full_name $pin]"
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < $worst} {
      set worst $slack
      set worst_pin $pin
    }
  }
  puts [format "flat: %s %s reset assertion into the 18 SRAM enable registers, worst slack %.3f ns" \
    $mode $corner $worst]
  report_checks -path_delay max -from $source -to $worst_pin -format full_clock_expanded -digits 3 >> $report
  if {$worst < 0} {
    set failed 1
  }
}

if {$failed} {
  puts "flat: $mode $corner FAIL"
  exit 1
}
puts "flat: $mode $corner pass"
