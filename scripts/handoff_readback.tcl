# Timing of one level, mode and corner from the hand-off package alone
foreach name {READBACK_DIR READBACK_LEVEL READBACK_CORNER READBACK_MODE READBACK_LIBS READBACK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "readback: $name is not set"
  }
}
set dir $::env(READBACK_DIR)
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
set mode $::env(READBACK_MODE)
set out $::env(READBACK_OUT)

# A step whose log holds a warning or an error fails, so that a pin, net or
# object that the package does not match never passes as a message.
proc logged {name script} {
  set log [file rootname $::out]_$name.log
  log_begin $log
  set status [catch {uplevel 1 $script} message]
  log_end
  set stream [open $log]
  set lines [regexp -all -inline -line {^.*(?:Warning|Error|not found|black box).*$} [read $stream]]
  close $stream
  if {$status} {
    lappend lines $message
  }
  if {[llength $lines]} {
    error "readback: $::level $::corner $::mode: $name:\n[join [lrange $lines 0 19] \n]"
  }
}

# inputs
set partition_netlist $dir/cavity.v
set netlists [list $dir/$level.v]
if {$level ne "cavity"} {
  set netlists [list $partition_netlist $dir/$level.v]
}
foreach path [concat $::env(READBACK_LIBS) $netlists [list $dir/${level}_$corner.spef $dir/${level}_$mode.sdc]] {
  if {![file readable $path] || [file size $path] == 0} {
    error "readback: $path is missing or empty"
  }
}

# libraries and netlists
logged libraries {
  foreach library $::env(READBACK_LIBS) {
    read_liberty $library
  }
}
logged link {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $level
}

# Parasitics. Each partition copy takes the partition's own SPEF.
set partitions {}
if {$level ne "cavity"} {
  set partitions [get_cells -quiet -filter "ref_name == cavity" *]
  if {[llength $partitions] != 4} {
    error "readback: $level holds [llength $partitions] partitions, not 4"
  }
}
logged parasitics {
  read_spef $dir/${level}_$corner.spef
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] $dir/cavity_$corner.spef
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "readback: cannot read the parasitic annotation report:\n$annotation"
}

# An output that drives no load has no wire to annotate: the open outputs of
# the spare cells and the unused tie of each revision cell.
set unannotated 0
set open_outputs 0
set section {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
    continue
  }
  set name [string trim $line]
  if {$section ne "unannotated" || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "readback: cannot find the unannotated driver $name"
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    lappend loads {*}[get_ports -quiet -of_objects $net -filter "direction == output"]
  }
  if {[llength $loads]} {
    incr unannotated
  } else {
    incr open_outputs
  }
}
if {$unannotated + $open_outputs != $listed} {
  error "readback: $listed unannotated drivers reported, [expr {$unannotated + $open_outputs}] read"
}

# constraints of the mode
logged constraints {
  read_sdc $dir/${level}_$mode.sdc
}

# timing
set report [file rootname $out].rpt
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3 >> $report
set slacks {}
foreach side {max min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "readback: $level $corner $mode: no $side path was timed"
  }
  lappend slacks [format %.3f $slack] [sta::endpoint_violation_count $side]
}
lassign $slacks setup setup_count hold hold_count
set stream [open $out w]
puts $stream [join [list $level $mode $corner $setup $hold $unannotated $partial [llength $partitions]] \t]
close $stream
puts "readback: $level $mode $corner setup $setup ns ($setup_count violating), hold $hold ns ($hold_count violating),\
  $unannotated unannotated and $partial partly annotated drivers, $open_outputs open outputs"
if {$unannotated > 0 || $partial > 0 || $setup_count > 0 || $hold_count > 0} {
  file delete $out
  puts "readback: $level $mode $corner FAIL"
  exit 1
}
puts "readback: $level $mode $corner pass"
