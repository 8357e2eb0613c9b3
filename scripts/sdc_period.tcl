# Copy of a constraint file with the functional core period replaced
# usage: tclsh scripts/sdc_period.tcl SDC FROM TO OUT
if {$argc != 4} {
  puts stderr "usage: tclsh scripts/sdc_period.tcl SDC FROM TO OUT"
  exit 2
}
lassign $argv source from to target

set stream [open $source]
set lines [split [read $stream] \n]
close $stream

# The scan modes set core_period too, from their own tester clock, so
# exactly one line may carry the functional value.
set pattern "^(\\s*set core_period )[string map {. \\.} $from]\$"
set changed {}
set output {}
set number 0
foreach line $lines {
  incr number
  if {[regexp $pattern $line -> head]} {
    lappend changed $number
    set line $head$to
  }
  lappend output $line
}
if {[llength $changed] != 1} {
  puts stderr "$source: expected one line 'set core_period $from', found [llength $changed]"
  exit 1
}

# every other line as it was
set differences 0
foreach old $lines new $output {
  if {$old ne $new} {
    incr differences
  }
}
if {$differences != 1 || [llength $output] != [llength $lines]} {
  puts stderr "$source: $differences lines changed, not one"
  exit 1
}

set stream [open $target w]
puts -nonewline $stream [join $output \n]
close $stream
puts "$target: line [lindex $changed 0] sets core_period $to instead of $from"
