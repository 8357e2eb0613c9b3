# Shared start of every stage. The make include passes the level, its build
# folder and its inputs in the environment.
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set corner slow
if {[info exists ::env(FLOW_CORNER)]} {
  set corner $::env(FLOW_CORNER)
}
set_thread_count $::env(FLOW_THREADS)

source flow/lib/kit.tcl
source flow/$level/setup.tcl

# libraries
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_ref/sg13g2_sram/lef/$master.lef
}
foreach lef $block_lefs {
  read_lef $lef
}
read_liberty $cell_lib($corner)
foreach master $sram_masters {
  read_liberty $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($corner).lib
}
foreach lib $block_libs($corner) {
  read_liberty $lib
}

proc load_stage {name} {
  read_db $::build/$name.odb
  read_constraints
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# Constraints are read into a log of their own, so that a line that matches
# no object fails the stage instead of passing as a warning.
proc read_constraints {} {
  set log $::build/sdc_read.log
  log_begin $log
  read_sdc $::env(FLOW_SDC)
  log_end
  set stream [open $log]
  set text [read $stream]
  close $stream
  set misses [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
  if {[llength $misses] > 0} {
    error "constraints match nothing:\n[join $misses \n]"
  }
  source $::kit_platform/setRC.tcl
}

proc macro_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# One macro by its master and a pattern of its instance name.
proc find_macro {master pattern} {
  set found {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]]
}

proc snap_up {value origin pitch} {
  return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]
}

proc snap_down {value origin pitch} {
  return [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]
}
