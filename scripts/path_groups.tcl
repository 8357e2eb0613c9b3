# Worst setup and hold of a saved stage, by the units that a path joins
set corners {slow fast}
set modes {func}
source flow/lib/common.tcl

set stage $::env(FLOW_STAGE)
load_timed_stage $stage
set count 3000
if {[info exists ::env(PATHS_COUNT)]} {
  set count $::env(PATHS_COUNT)
}

# A pin's unit is its instance's first level of hierarchy; a port is its
# own unit, and a partition's or an SRAM's pin names the block.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port:[regsub {\[\d+\]$} $name {}]"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set master [get_property [get_cells $inst] ref_name]
  if {[string match RM_IHPSG13* $master] || $master eq "cavity"} {
    return "$master:$inst"
  }
  set parts [split [string map {. /} $inst] /]
  set first [string trimleft [lindex $parts 0] \\]
  if {[llength $parts] > 2} {
    return "$first.[lindex $parts 1]"
  }
  return $first
}

set out [open $::env(PATHS_OUT) w]
foreach {side scene} {max slow min fast} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count $count -endpoint_path_count 1]
  array unset worst
  array unset number
  array unset below
  foreach path $paths {
    set slack [get_property $path slack]
    set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
    if {![info exists worst($key)] || $slack < $worst($key)} {
      set worst($key) $slack
      set example($key) "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
    incr number($key)
    if {$slack < 0.4} {
      incr below($key)
    }
  }
  set keys [lsort -command {apply {{a b} {
    expr {$::worst($a) < $::worst($b) ? -1 : 1}
  }}} [array names worst]]
  puts $out "# $stage $side $scene: [llength $paths] endpoints"
  foreach key $keys {
    puts $out [join [list $side [format %.3f $worst($key)] $number($key) [expr {[info exists below($key)] ? $below($key) : 0}] \
      $key $example($key)] \t]
  }
}
close $out
puts "path_groups: wrote $::env(PATHS_OUT)"
