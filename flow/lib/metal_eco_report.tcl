# Setup and hold through each net of a metal-only change, in every mode at
# the slow and fast corners, on the change's extracted wires
set corners {slow fast}
set modes {func shift capture}
source flow/lib/common.tcl

load_timed_stage 9_eco

set stream [open $build/9_eco_nets.txt]
set names [split [string trim [read $stream]] \n]
close $stream

# The plan asks for spare cells in series where hold is under 0.1 ns.
set hold_floor 0.1
set report [open $build/9_eco_nets_timing.rpt w]
foreach name $names {
  set net [get_nets -quiet $name]
  if {![llength $net]} {
    error "no net $name in the change's netlist"
  }
  set line [list $name]
  foreach side {max min} {
    set worst {}
    foreach scene $scene_names {
      set paths [find_timing_paths -through $net -path_delay $side -scenes $scene -group_path_count 1]
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
        }
      }
    }
    if {$worst eq {}} {
      lappend line untimed
    } else {
      lappend line [format %.3f $worst]
    }
  }
  lassign $line name setup hold
  set flag [expr {[string is double -strict $hold] && $hold < $hold_floor ? "  hold under $hold_floor ns" : ""}]
  puts $report [format "%-48s setup %8s  hold %8s%s" $name $setup $hold $flag]
}
close $report
