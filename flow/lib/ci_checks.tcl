# Checks that CI runs on a placed stage. The constraints are read as in
# every stage, which already fails on a constraint that matches nothing.
source flow/lib/common.tcl

load_stage $::env(FLOW_STAGE)
set block [ord::get_db_block]
set failures {}

# unconstrained endpoints
set report $build/$::env(FLOW_STAGE)_unconstrained.rpt
check_setup -unconstrained_endpoints > $report
set stream [open $report]
set text [string trim [read $stream]]
close $stream
if {$text ne ""} {
  lappend failures "unconstrained endpoints:\n$text"
} else {
  puts "ci: every endpoint is constrained"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [macro_instances]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $macro && [string compare $name [$other getName]] < 0} {
      set box2 [$other getBBox]
      if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
        lappend failures "macros $name and [$other getName] overlap"
      }
    }
  }
}
puts "ci: [llength $macros] macros checked"

# supplies
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open_supplies
        if {$open_supplies <= 10} {
          lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "grid of $net: $message"
  }
}
puts "ci: supply pins checked, $open_supplies open"

if {[llength $failures] > 0} {
  error "ci: [llength $failures] failures\n[join $failures \n]"
}
puts "ci: pass"
