# Worst slacks of the timing sessions at one core period, and the verdict
# usage: tclsh scripts/period_report.tcl PERIOD REPORT {LEVEL MODE CORNER LOG STATUS}...
# LEVEL is a level timed alone or "flat". STATUS is the session's exit code.
if {$argc < 7 || ($argc - 2) % 5} {
  puts stderr "usage: tclsh scripts/period_report.tcl PERIOD REPORT {LEVEL MODE CORNER LOG STATUS}..."
  exit 2
}
set argv [lassign $argv period report]

set rows {}
set problems {}
foreach {level mode corner log status} $argv {
  set name "$level $mode $corner"
  if {$level eq "flat"} {
    set prefix "flat: $mode $corner"
  } else {
    set prefix "level: $level $mode $corner"
  }
  if {![file readable $log]} {
    lappend problems "$name: no log $log"
    lappend rows [list $level $mode $corner - - "no log"]
    continue
  }
  set stream [open $log]
  set text [read $stream]
  close $stream

  # worst slack of each side
  set slack(setup) -
  set slack(hold) -
  set notes {}
  foreach side {setup hold} {
    set pattern "^[string map {: \\:} $prefix] $side worst slack (-?\[0-9\]+\\.\[0-9\]+) ns, (\[0-9\]+) violating endpoints\$"
    if {![regexp -line $pattern $text -> value violations]} {
      lappend problems "$name: no $side slack in $log"
      lappend notes "no $side line"
      continue
    }
    set slack($side) [format %+.3f $value]
    if {$value < 0 || $violations > 0} {
      lappend problems "$name: $side slack $slack($side) ns, $violations violating endpoints"
    }
  }

  # The level sessions print each clock's period. The functional core
  # period must be the one under test, or the copy of the constraints was
  # not the one read.
  if {$level ne "flat" && $mode eq "func"} {
    if {![regexp -line "^[string map {: \\:} $prefix]: core_clk period (\[0-9.\]+) ns\$" $text -> read]} {
      lappend problems "$name: no core_clk period in $log"
      lappend notes "no period"
    } elseif {abs($read - $period) > 0.0005} {
      lappend problems "$name: core_clk period $read ns, not $period"
      lappend notes "period $read"
    }
  }

  # The flat functional sessions also time the reset assertion into the
  # SRAM enable registers.
  if {$level eq "flat" && $mode eq "func"} {
    if {![regexp -line "^flat: $mode $corner reset assertion .* worst slack (-?\[0-9\]+\\.\[0-9\]+) ns\$" $text -> value]} {
      lappend problems "$name: no reset assertion slack in $log"
      lappend notes "no reset line"
    } else {
      lappend notes [format "reset assertion %+.3f" $value]
      if {$value < 0} {
        lappend problems "$name: reset assertion slack [format %+.3f $value] ns"
      }
    }
  }

  # verdict of the session
  set verdict ""
  regexp -line "^[string map {: \\:} $prefix] (pass|FAIL)\$" $text -> verdict
  if {$verdict eq ""} {
    lappend problems "$name: no verdict in $log"
    set verdict "no verdict"
  } elseif {$verdict ne "pass"} {
    lappend problems "$name: the session failed"
  }
  if {$status ne "0"} {
    lappend problems "$name: the session exited with $status"
    if {$verdict eq "pass"} {
      set verdict "exit $status"
    }
  }
  lappend rows [list $level $mode $corner $slack(setup) $slack(hold) [join [linsert $notes 0 $verdict] ", "]]
}

# table
set lines {}
lappend lines "Core period in the functional mode: $period ns"
lappend lines ""
lappend lines [format "%-8s %-8s %-6s %8s %8s  %s" level mode corner setup hold session]
foreach row $rows {
  lappend lines [format "%-8s %-8s %-6s %8s %8s  %s" {*}$row]
}
lappend lines ""
if {[llength $problems]} {
  foreach problem $problems {
    lappend lines "FAIL $problem"
  }
  lappend lines "FAIL at $period ns"
} else {
  lappend lines "PASS at $period ns"
}
set stream [open $report w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {[llength $problems] ? 1 : 0}]
