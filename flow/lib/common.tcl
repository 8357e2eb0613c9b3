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
  read_lef [sram_lef $master]
}
foreach lef $block_lefs {
  read_lef $lef
}
# A stage that repairs hold names its corners before it sources this file,
# so that it sees the slow and the fast corner at once.
if {![info exists corners]} {
  set corners [list $corner]
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach name $corners {
  set scene [expr {[llength $corners] > 1 ? [list -corner $name] : {}}]
  read_liberty {*}$scene $cell_lib($name)
  foreach master $sram_masters {
    read_liberty {*}$scene $kit_ref/sg13g2_sram/lib/${master}_$sram_corner($name).lib
  }
  foreach lib $block_libs($name) {
    read_liberty {*}$scene $lib
  }
}

# approved cells only
set stream [open $::env(FLOW_DONT_USE)]
foreach line [split [read $stream] \n] {
  if {[regexp {^(sg13g2_\S+)} $line -> cell]} {
    set_dont_use $cell
  }
}
close $stream

# Options of the router's own for hold repair, set by its hook file.
set hold_repair_options {}

# Stages after the clock tree set ::clock_tree_built first, so that the
# port budgets count from the tree's mean arrival.
proc load_stage {name} {
  read_db $::build/$name.odb
  if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/repair.tcl
  }
  read_constraints
}

# A saved stage with the wires that it is timed on: placement, global routes,
# or the SPEF files of flow/lib/extract.tcl.
proc stage_parasitics {stage} {
  set step [string index $stage 0]
  if {$step >= 8} {
    read_corner_parasitics $stage
  } elseif {$step == 7} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick from the timing at hand. Read without wires,
# they picked one that the partition's route reached 0.05 ns early, so they
# are read again once the wires are in, and the wires after them.
proc load_timed_stage {stage} {
  set ::clock_tree_built [expr {[string index $stage 0] >= 6}]
  load_stage $stage
  stage_parasitics $stage
  read_constraints
  stage_parasitics $stage
}

proc save_stage {name} {
  write_db $::build/$name.odb
  write_def $::build/$name.def
}

# A stage that repairs names the modes that it times before it sources this
# file: the functional mode first, then the test modes, so that hold is
# repaired on the scan and reset paths that only those modes time. Each
# further mode gets a scene for each corner, named MODE_CORNER; the first
# mode keeps the corners' own names.
if {![info exists modes]} {
  set modes {}
}
set scene_names $corners
set mode_scenes_made {}

proc corner_libraries {name} {
  set libs [list $::cell_lib($name)]
  foreach master $::sram_masters {
    lappend libs $::kit_ref/sg13g2_sram/lib/${master}_$::sram_corner($name).lib
  }
  foreach lib $::block_libs($name) {
    lappend libs $lib
  }
  return $libs
}

# Constraints are read into a log of their own, so that a line that matches
# no object fails the stage instead of passing as a warning.
proc read_constraints {} {
  set log $::build/sdc_read.log
  log_begin $log
  if {[llength $::modes] == 0} {
    read_sdc $::env(FLOW_SDC)
  } else {
    foreach mode $::modes {
      set_mode $mode
      set ::env(SDC_MODE) $mode
      read_sdc $::env(FLOW_SDC)
      if {$mode ne [lindex $::modes 0] && $mode ni $::mode_scenes_made} {
        foreach name $::corners {
          define_scene ${mode}_$name -mode $mode -liberty [corner_libraries $name]
          lappend ::scene_names ${mode}_$name
        }
        lappend ::mode_scenes_made $mode
      }
    }
    unset ::env(SDC_MODE)
    set_mode [lindex $::modes 0]
  }
  log_end
  set stream [open $log]
  set text [read $stream]
  close $stream
  set misses [regexp -all -inline -line {^.*(?:not found|does nothing).*$} $text]
  if {[llength $misses] > 0} {
    error "constraints match nothing:\n[join $misses \n]"
  }
  set_wire_model
}

# Wire values of the estimates before routing. Each layer's capacitance is
# fitted to sign-off's extraction of the routed signal nets of both levels:
# each net's capacitance against the lengths per layer that the global-route
# estimate itself gives that net, weighted by one over the square root of the
# net's capacitance. The estimate's own lengths are used, not the routed ones,
# because at the top it draws 7% more wire than the router lays. Placement
# sees one value per direction, fitted in the same way to the placement
# estimate, and clock nets get their own, because the tree's wires have more
# room around them. TopMetal1 carries too little of the top's wire for a fit,
# so it has the rules' value for a wire over Metal5 with no neighbour within
# 5 um. Resistance is the rules' value of a minimum-width wire, and vias have
# sign-off's resistances. Signals never run on Metal1, whose pin shapes
# belong to the cells' own capacitance.
array set wire_layer_rc {
  Metal1    {0.69  0.0}
  Metal2    {0.44  0.143}
  Metal3    {0.44  0.158}
  Metal4    {0.44  0.137}
  Metal5    {0.44  0.142}
  TopMetal1 {0.011 0.100}
}
array set wire_direction_rc {
  x {0.44 0.180}
  y {0.44 0.143}
}
array set clock_direction_rc {
  x {0.44 0.135}
  y {0.44 0.122}
}

# The values are in ohm and fF per um, and the timer's units are kohm and
# pF. Every corner gets the slow corner's scale on capacitance, because
# setup at the slow corner is what the repairs before routing chase. The
# estimator takes set_layer_rc -corner, but once two corners differ it
# builds other trees for short nets, whose capacitance then read twice what
# sign-off extracts.
proc set_wire_model {} {
  set scale $::corner_cap_scale(slow)
  foreach {layer values} [array get ::wire_layer_rc] {
    lassign $values ohms farads
    set_layer_rc -layer $layer -resistance [expr {$ohms * 1e-3}] -capacitance [expr {$farads * $scale * 1e-3}]
  }
  foreach {layer ohms} $::via_resistance {
    if {$layer ne "Cont"} {
      set_layer_rc -via $layer -resistance [expr {$ohms * 1e-3}]
    }
  }
  foreach {kind values} [list -signal [array get ::wire_direction_rc] -clock [array get ::clock_direction_rc]] {
    array set direction $values
    lassign $direction(x) x_ohms x_farads
    lassign $direction(y) y_ohms y_farads
    set_wire_rc $kind -h_resistance [expr {$x_ohms * 1e-3}] -h_capacitance [expr {$x_farads * $scale * 1e-3}] \
      -v_resistance [expr {$y_ohms * 1e-3}] -v_capacitance [expr {$y_farads * $scale * 1e-3}]
  }
}

# Runs a script once in each mode of the session.
proc in_each_mode {script} {
  if {[llength $::modes] == 0} {
    uplevel 1 $script
    return
  }
  foreach mode $::modes {
    set_mode $mode
    uplevel 1 $script
  }
  set_mode [lindex $::modes 0]
}

# The views take the router's own extraction, because sign-off's extractor
# reads one net of the top's DEF partly open and make check-spef-nets needs
# an extraction that joins every pin of every net. It reads about 3.6% more
# capacitance than sign-off's, mostly on short nets. The database is not
# saved after this, because extraction drops the router's patches.
proc extract_corners {stage} {
  extract_to_spef $stage $::corners
  read_corner_parasitics $stage
}

# Each scene reads the SPEF of its corner: the first mode's scenes carry the
# corners' names, the others MODE_CORNER.
proc read_corner_parasitics {stage} {
  if {[llength $::scene_names] == 1} {
    read_spef $::build/${stage}_$::corner.spef
    return
  }
  foreach scene $::scene_names {
    set name [lindex [split $scene _] end]
    read_spef -corner $scene $::build/${stage}_$name.spef
  }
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

# The scan enable is constant in every mode, so the timer gives its nets no
# edges and electrical repair leaves them. It switches between shift and
# capture all the same, and sign-off holds its pins to the transition
# limit, so its nets are repaired once more with the case analysis lifted.
# The caller reads its parasitics again afterwards.
proc repair_scan_enable {args} {
  in_each_mode {unset_case_analysis [get_ports $::scan_enable_port]}
  repair_design {*}$args
  read_constraints
}

# Hold uncertainty at the SRAM clock pins during repair, to keep margin on
# the macro inputs only.
proc sram_clock_pins {} {
  set pins {}
  foreach macro [macro_instances] {
    if {[string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
      lappend pins [get_pins [$macro getName]/A_CLK]
    }
  }
  if {![llength $pins]} {
    error "no SRAM clock pin found"
  }
  return $pins
}

proc tighten_sram_hold {uncertainty} {
  set pins [sram_clock_pins]
  in_each_mode {set_clock_uncertainty -hold $uncertainty $pins}
}

# Area of the standard cells, fill cells left out.
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  return $area
}

proc cell_summary {} {
  set cells 0
  set fill 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr macros
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
      incr fill
    } else {
      incr cells
    }
  }
  return [format "cells: %d, %.0f um2, with %d macros and %d fill cells" $cells [cell_area] $macros $fill]
}

# Hold repair names its buffers hold<N>.
proc hold_buffer_share {} {
  set count 0
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
  }
  set total [cell_area]
  return [format "hold buffers: %d cells, %.0f um2, %.2f %% of %.0f um2 of cells" \
    $count $area [expr {100 * $area / $total}] $total]
}

# Hold uncertainty at the clock pins of the registers that a set of input
# ports reaches, in every mode, for repair only. $ports is a list of port
# patterns. A hardened partition among them gets it at its clock input,
# which every input of that partition then shares.
proc tighten_input_hold {uncertainty ports} {
  set pins {}
  set registers [get_fanout -from [get_ports $ports] -endpoints_only -only_cells]
  foreach inst $registers {
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {![llength $clock_pin] && [[[[ord::get_db_block] findInst [get_full_name $inst]] getMaster] isBlock]} {
      foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[llength [get_property $pin clocks]]} {
          lappend clock_pin $pin
        }
      }
    }
    if {[llength $clock_pin]} {
      lappend pins {*}$clock_pin
    }
  }
  if {![llength $pins]} {
    error "tighten_input_hold: no register behind $ports"
  }
  puts "tighten_input_hold: $uncertainty ns at [llength $pins] clock pins"
  in_each_mode {set_clock_uncertainty -hold $uncertainty $pins}
}

# Fill, detailed route and the checks of a routed stage. Fill goes in before
# the route, so that the router sees it. Decap cells are left out because
# they break Metal1 spacing (M1.b) beside some cells. The database is saved
# before the checks, so that a failed route can be looked at.
proc route_and_save {stage} {
  filler_placement $::fill_cells
  global_connect
  check_placement

  detailed_route -output_drc $::build/${stage}_drc.rpt -bottom_routing_layer $::min_signal_layer \
    -top_routing_layer $::max_signal_layer
  set antennas [check_antennas -report_file $::build/${stage}_antenna.rpt]

  save_stage $stage
  write_verilog -remove_cells $::fill_cells $::build/$stage.v

  set stream [open $::build/${stage}_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  puts "$stage: $markers router violations, $antennas antenna violations"
  if {$markers > 0 || $antennas > 0} {
    error "the route of $stage is not clean"
  }
}
