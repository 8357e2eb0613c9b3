# Metal-only change of a released level: the patch's edits, then only the
# nets that they touch routed again on Metal2 to Metal4, around the rest of
# the release held exactly as it was.
set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set start_def $::env(ECO_START)
set patch $::env(ECO_PATCH)
set_thread_count $::env(FLOW_THREADS)

source flow/lib/kit.tcl
source flow/$level/setup.tcl

# Options of the router's own for this route, set by its hook file.
set metal_eco_route_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/metal_eco.tcl
}

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_lef $master]
}
foreach lef $block_lefs {
  read_lef $lef
}
read_def $start_def
set block [ord::get_db_block]

# the wiring layers that a metal-only change may use
set eco_bottom_layer $min_signal_layer
set eco_top_layer Metal4

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "patch: no signal net $name"
  }
  return $net
}

set touched [dict create]
proc touch {net} {
  dict set ::touched [$net getName] $net
}

# Pins that were on a routed net in the release. Any other pin that the
# patch joins may lie under the release's wires.
set routed_pins [dict create]
set new_pins {}

proc disconnect_pin {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not connected"
  }
  touch $net
  if {[$net getWire] ne "NULL"} {
    dict set ::routed_pins $iterm 1
  }
  $iterm disconnect
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    error "patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on\
      [[$iterm getNet] getName]; disconnect it first"
  }
  if {![dict exists $::routed_pins $iterm]} {
    lappend ::new_pins $iterm
  }
  $iterm connect $net
  touch $net
}

# Revision cells of the level by bit: each is a tie-high and a tie-low
# cell whose names differ only in their last part, and the bit is the last
# index in the rest of the name.
set revision_cell_pattern {*g_revision*u_revision.u_*}

proc revision_cells {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    set name [string map {\\ {}} [$inst getName]]
    if {$master ni {sg13g2_tiehi sg13g2_tielo} || ![string match $::revision_cell_pattern $name]} {
      continue
    }
    if {![regexp {^.*\[(\d+)\][^\[]*\.[^.]+$} $name -> bit]} {
      error "revision: no bit number in $name"
    }
    dict set cells $bit $master $inst
  }
  if {[dict size $cells] != 24} {
    error "revision: found [dict size $cells] revision cells, expected 24"
  }
  return $cells
}

# The metal field is bits 7:0 of REVISION. The bit's net, the one with a
# load, moves to the tie cell of its new value. The other cell's output is
# on no net or on a net of its own without a load, which moves the other
# way.
proc has_load {net} {
  return [expr {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)}]
}

proc set_metal_revision {value} {
  if {![string is integer -strict $value] || $value < 0 || $value > 255} {
    error "patch: metal revision $value is not 0 to 255"
  }
  set cells [revision_cells]
  foreach bit {0 1 2 3 4 5 6 7} {
    set pair [dict get $cells $bit]
    if {![dict exists $pair sg13g2_tiehi] || ![dict exists $pair sg13g2_tielo]} {
      error "revision: bit $bit lacks its tie-high or tie-low cell"
    }
    set high [[dict get $pair sg13g2_tiehi] findITerm L_HI]
    set low [[dict get $pair sg13g2_tielo] findITerm L_LO]
    lassign [expr {($value >> $bit) & 1 ? [list $high $low] : [list $low $high]}] wanted other
    if {[has_load [$wanted getNet]] && ![has_load [$other getNet]]} {
      continue
    }
    if {![has_load [$other getNet]] || [has_load [$wanted getNet]]} {
      error "revision: bit $bit has a loaded net on [expr {[has_load [$wanted getNet]] ? "both" : "neither"}] of its tie cells"
    }
    set bit_net [$other getNet]
    set idle_net [$wanted getNet]
    disconnect_pin $other
    if {$idle_net ne "NULL"} {
      disconnect_pin $wanted
      connect_pin $other $idle_net
    }
    connect_pin $wanted $bit_net
    puts "revision: bit $bit ([$bit_net getName]) moves to [[$wanted getInst] getName]"
  }
}

# patch
set cells_before [llength [$block getInsts]]
set stream [open $patch]
set line_number 0
foreach line [split [read $stream] \n] {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0]/[llength $words] {
    disconnect/3 {
      disconnect_pin [find_iterm [lindex $words 1] [lindex $words 2]]
    }
    connect/4 {
      connect_pin [find_iterm [lindex $words 1] [lindex $words 2]] [find_net [lindex $words 3]]
    }
    create_net/2 {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "patch: net [lindex $words 1] exists"
      }
      touch [odb::dbNet_create $block [lindex $words 1]]
    }
    revision/3 {
      if {[lindex $words 1] ne "metal"} {
        error "$patch:$line_number: only the metal field can be set"
      }
      set_metal_revision [lindex $words 2]
    }
    default {
      error "$patch:$line_number: cannot read '$line'"
    }
  }
}
close $stream
if {[dict size $touched] == 0} {
  error "patch: $patch touches no net"
}

# The router moves wires of other nets to make room, and it routes every net
# anew that has wire above its top layer. So each held net becomes a
# special net with its wiring as fixed shapes, and only the touched nets
# are left for it to route.
proc wire_shapes {wire} {
  set found {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lappend found [list via $via [$shape getViaXY] $box \
        [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
      lappend found [list wire [$shape getTechLayer] {} $box $level $level]
    }
  }
  return $found
}

proc hold_net {net shapes} {
  if {[llength $shapes] > 0} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      lassign $shape kind object origin box
      if {$kind eq "via"} {
        odb::dbSBox_create $swire $object {*}$origin NONE
      } else {
        odb::dbSBox_create $swire $object {*}$box NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
}

# A pin that was open in the release may lie under the wires of other
# nets, which the router cannot move here. Such a neighbour, with a wire or
# via on Metal1 or Metal2 within a micron of the pin, is routed again with
# the touched nets, unless it is a clock net or has wiring above the
# change's top layer.
set room [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set grid [expr {10 * $room}]
set pin_cells [dict create]
foreach iterm $new_pins {
  set bounds [$iterm getBBox]
  set box [list [expr {[$bounds xMin] - $room}] [expr {[$bounds yMin] - $room}] \
    [expr {[$bounds xMax] + $room}] [expr {[$bounds yMax] + $room}]]
  lassign $box x0 y0 x1 y1
  for {set gx [expr {$x0 / $grid}]} {$gx <= $x1 / $grid} {incr gx} {
    for {set gy [expr {$y0 / $grid}]} {$gy <= $y1 / $grid} {incr gy} {
      dict lappend pin_cells $gx,$gy $box
    }
  }
}

proc near_new_pin {shapes} {
  foreach shape $shapes {
    lassign $shape kind object origin box bottom top
    if {$bottom > 2} {
      continue
    }
    lassign $box x0 y0 x1 y1
    for {set gx [expr {$x0 / $::grid}]} {$gx <= $x1 / $::grid} {incr gx} {
      for {set gy [expr {$y0 / $::grid}]} {$gy <= $y1 / $::grid} {incr gy} {
        if {![dict exists $::pin_cells $gx,$gy]} {
          continue
        }
        foreach pin [dict get $::pin_cells $gx,$gy] {
          lassign $pin px0 py0 px1 py1
          if {$x0 < $px1 && $x1 > $px0 && $y0 < $py1 && $y1 > $py0} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

proc top_level {shapes} {
  set top 0
  foreach shape $shapes {
    set top [expr {max($top, [lindex $shape 5])}]
  }
  return $top
}

# A touched net must have no wire above the change's top layer in the
# release, because its new route could not put that wiring back.
set eco_top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set too_high {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL" && [top_level [wire_shapes $wire]] > $eco_top_level} {
    lappend too_high $name
  }
}
if {[llength $too_high] > 0} {
  error "patch: [llength $too_high] touched nets have wiring above $eco_top_layer in the release: [join $too_high]"
}

set held {}
set neighbours {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? {} : [wire_shapes $wire]}]
  if {![dict exists $touched [$net getName]] && [llength $new_pins] > 0 && [$net getSigType] ne "CLOCK"
      && [near_new_pin $shapes] && [top_level $shapes] <= $eco_top_level} {
    touch $net
    lappend neighbours [$net getName]
  }
  if {[dict exists $touched [$net getName]]} {
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  } else {
    hold_net $net $shapes
    lappend held $net
  }
}
puts "metal eco: [llength $new_pins] pins that were open, [llength $neighbours] neighbours of them routed again\
  [join $neighbours]"
puts "metal eco: [dict size $touched] nets to route, [llength $held] held"
set stream [open $build/9_eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream

# route
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer
global_route
detailed_route -output_drc $build/9_eco_drc.rpt -bottom_routing_layer $eco_bottom_layer \
  -top_routing_layer $eco_top_layer {*}$metal_eco_route_options
if {[llength [$block getInsts]] != $cells_before} {
  error "the route added or removed cells"
}
set stream [open $build/9_eco_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $stream]]
close $stream
if {$markers > 0} {
  error "the route left $markers router violations"
}

# Only the touched nets are taken from this session. The held wiring is
# dropped before the DEF is written, because DEF cannot give a special wire
# of odd width, as some of the release's patches are.
foreach net $held {
  $net destroySWires
}
write_def $build/scratch.def

# The entries of a NETS section by net name, in their order.
proc net_entries {text} {
  set begin [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$begin < 0 || $end < 0} {
    error "no NETS section"
  }
  set body [string range $text [expr {[string first \n $text [expr {$begin + 1}]] + 1}] $end]
  set entries [dict create]
  set starts [regexp -all -indices -inline {(?n)^    - \S+} $body]
  lappend starts [list [string length $body] 0]
  for {set index 0} {$index < [llength $starts] - 1} {incr index} {
    set from [lindex $starts $index 0]
    set to [expr {[lindex $starts [expr {$index + 1}] 0] - 1}]
    set entry [string range $body $from $to]
    regexp {^\s*-\s+(\S+)} $entry -> name
    dict set entries $name $entry
  }
  return [list [string range $text 0 $begin] $entries [string range $text [expr {$end + 1}] end]]
}

# The touched nets' entries from the scratch DEF replace theirs in the
# release's DEF, and everything else stays as released, byte for byte.
proc read_text {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}
lassign [net_entries [read_text $start_def]] head entries tail
lassign [net_entries [read_text $build/scratch.def]] scratch_head scratch_entries scratch_tail
dict for {name net} $touched {
  if {![dict exists $scratch_entries $name]} {
    error "the scratch DEF has no net $name"
  }
  dict set entries $name [dict get $scratch_entries $name]
}
set stream [open $build/9_eco.def w]
puts -nonewline $stream $head
puts $stream "NETS [dict size $entries] ;"
puts -nonewline $stream [join [dict values $entries] ""]
puts -nonewline $stream $tail
close $stream
