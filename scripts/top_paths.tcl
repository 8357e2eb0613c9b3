# Worst setup paths of a routed stage (slow corner, functional mode) and the
# place of every cell
set corners {slow}
set modes {func}
source flow/lib/common.tcl

set stage $::env(FLOW_STAGE)
load_timed_stage $stage

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PATHS_OUT) w]

# cells, by their centres
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  puts $out [join [list cell [$inst getName] [$master getName] [expr {[$master isSequential] ? 1 : 0}] \
    [format %.2f [expr {([$box xMin] + [$box xMax]) / 2 / $micron}]] \
    [format %.2f [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]] \
    [format %.2f [expr {[$box xMin] / $micron}]] [format %.2f [expr {[$box yMin] / $micron}]] \
    [format %.2f [expr {[$box xMax] / $micron}]] [format %.2f [expr {[$box yMax] / $micron}]]] \t]
}

proc write_path {out tag path} {
  puts $out [join [list path $tag [format %.4f [get_property $path slack]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set inst [expr {[string first / $name] >= 0 ? [string range $name 0 [expr {[string last / $name] - 1}]] : ""}]
    puts $out [join [list point $tag $name $inst [format %.4f [get_property $point arrival]]] \t]
  }
}

# worst endpoints of every group, the worst first
set count 20
if {[info exists ::env(PATHS_COUNT)]} {
  set count $::env(PATHS_COUNT)
}
set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set paths [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths]
set rank 0
foreach path [lrange $paths 0 [expr {$count - 1}]] {
  incr rank
  write_path $out worst$rank $path
}

# the worst path to each named endpoint, for another build's list
if {[info exists ::env(PATHS_ENDPOINTS)]} {
  set stream [open $::env(PATHS_ENDPOINTS)]
  foreach name [split [string trim [read $stream]] \n] {
    set pattern [string map {\[ \\[ \] \\]} $name]
    set target [expr {[string first / $name] >= 0 ? [get_pins -quiet $pattern] : [get_ports -quiet $pattern]}]
    if {![llength $target]} {
      puts $out [join [list missing $name] \t]
      continue
    }
    set found [find_timing_paths -to $target -path_delay max]
    if {![llength $found]} {
      puts $out [join [list missing $name] \t]
      continue
    }
    write_path $out $name [lindex $found 0]
  }
  close $stream
}

close $out
puts "top_paths: wrote $::env(PATHS_OUT)"
