# Slack of listed endpoints at one saved stage, timed as its report times it
set corners {slow fast}
set modes {func shift capture}
source flow/lib/common.tcl

set stage $::env(FLOW_STAGE)
load_timed_stage $stage

# Another wire model for the estimated stages, for comparison only. The
# file is sourced after the constraints, whose reading sets the flow's own.
if {[info exists ::env(STAGE_HOOK)]} {
  source $::env(STAGE_HOOK)
  stage_parasitics $stage
}

# Each line names the side, the scene and the endpoint, and may end with a
# figure that is not read here.
set stream [open $::env(STAGE_ENDPOINTS)]
set lines [split [read $stream] \n]
close $stream
set count 0
foreach line $lines {
  if {[string trim $line] eq ""} continue
  lassign [split $line \t] side scene name
  if {$side ni {max min} || $scene ni $scene_names || $name eq ""} {
    error "stage_slack: unreadable line '$line'"
  }
  set pattern [string map {\[ \\[ \] \\]} $name]
  set target [expr {[string first / $name] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
  if {![llength $target]} {
    error "stage_slack: $name is not in $stage"
  }
  set paths [find_timing_paths -to $target -path_delay $side -scenes $scene]
  if {![llength $paths]} {
    error "stage_slack: no $side path to $name in $scene"
  }
  puts [format "slack\t%s\t%s\t%s\t%s\t%.4f" $stage $side $scene $name [get_property [lindex $paths 0] slack]]
  incr count
}
if {!$count} {
  error "stage_slack: no endpoint in $::env(STAGE_ENDPOINTS)"
}
