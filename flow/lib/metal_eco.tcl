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

# Loads of a net: the input pins of its cells and the output ports.
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads $bterm
    }
  }
  return $loads
}

# Pins that each net gains and loses, and its loads in the release
set gained [dict create]
set lost [dict create]
set release_loads [dict create]
proc remember_loads {net} {
  if {![dict exists $::release_loads [$net getName]]} {
    dict set ::release_loads [$net getName] [llength [net_loads $net]]
  }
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
  remember_loads $net
  touch $net
  dict set ::lost [$net getName] 1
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
  remember_loads $net
  $iterm connect $net
  touch $net
  dict lappend ::gained [$net getName] $iterm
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
      set net [odb::dbNet_create $block [lindex $words 1]]
      remember_loads $net
      touch $net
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

# A net that only gains pins, and has release wiring above the change's
# top layer, is tapped: it keeps its release wiring and gets a branch to
# each new pin. Any other touched net is routed again whole, which keeps
# the router clear of pins that its own held vias shut in.
set eco_top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
set taps [dict create]
dict for {name net} $touched {
  if {[dict exists $gained $name] && ![dict exists $lost $name] && [$net getWire] ne "NULL"
      && [top_level [wire_shapes [$net getWire]]] > $eco_top_level} {
    dict set taps $name $net
  }
}

# A rewired net must have no wire above the change's top layer in the
# release, because its new route could not put that wiring back.
set too_high {}
dict for {name net} $touched {
  set wire [$net getWire]
  if {![dict exists $taps $name] && $wire ne "NULL" && [top_level [wire_shapes $wire]] > $eco_top_level} {
    lappend too_high $name
  }
}
if {[llength $too_high] > 0} {
  error "patch: [llength $too_high] rewired nets have wiring above $eco_top_layer in the release: [join $too_high]"
}

# added loads and clock sinks
set stream [open $cell_lib(slow)]
if {![regexp {default_max_fanout\s*:\s*([0-9.]+)} [read $stream] -> max_fanout]} {
  error "no default_max_fanout in $cell_lib(slow)"
}
close $stream

proc pin_name {term} {
  if {[string match *dbBTerm* $term]} {
    return [$term getName]
  }
  return [[$term getInst] getName]/[[$term getMTerm] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [$bterm getName] port]
    }
  }
  return {none none}
}

set over_fanout {}
set stream [open $build/9_eco_clock_sinks.rpt w]
puts $stream [format "%-40s %-36s %-18s %8s %8s  %s" "clock net" driver master release change "new sinks"]
set clock_nets 0
dict for {name new} $gained {
  set net [dict get $touched $name]
  set loads [net_loads $net]
  lassign [net_driver $net] driver master
  set before [dict get $release_loads $name]
  set after [llength $loads]
  set added {}
  foreach iterm $new {
    if {[$iterm isInputSignal]} {
      lappend added [pin_name $iterm]
    }
  }
  if {[$net getSigType] eq "CLOCK" && [llength $added] > 0} {
    incr clock_nets
    puts $stream [format "%-40s %-36s %-18s %8d %8d  %s" $name $driver $master $before $after [join $added]]
    puts "metal eco: clock net $name, driver $driver ($master), $before sinks in the release, $after after,\
      new [join $added]"
  }
  if {$after > $before && $after > $max_fanout} {
    lappend over_fanout "$name (driver $driver, $master, $after loads)"
  }
}
if {$clock_nets == 0} {
  puts $stream "no clock net gains a sink"
}
close $stream
if {[llength $over_fanout] > 0} {
  error "patch: loads above the Liberty max_fanout of $max_fanout on [join $over_fanout {, }]"
}

# A tapped net is held as released, as a special net with its wiring as
# fixed shapes and its pins, but for one anchor, a release pin near its new
# pins. The anchor and the new pins go to a branch net, which the router
# routes like any touched net, and whose wiring is later added to the
# tapped net's own. The router takes the held shapes for another net's, so
# it enters the anchor beside the release via and keeps the spacing of two
# nets from it.
proc anchor_candidates {net new} {
  set candidates {}
  foreach iterm [$net getITerms] {
    if {$iterm in $new} {
      continue
    }
    set box [$iterm getBBox]
    set nearest {}
    foreach pin [lmap term $new {$term getBBox}] {
      set distance [expr {abs([$box xMin] + [$box xMax] - [$pin xMin] - [$pin xMax]) / 2
        + abs([$box yMin] + [$box yMax] - [$pin yMin] - [$pin yMax]) / 2}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend candidates [list $iterm $nearest]
  }
  return [lsort -integer -index 1 $candidates]
}

set branches [dict create]
set anchors [dict create]
proc hold_tap {net new} {
  set candidates [anchor_candidates $net $new]
  if {[llength $candidates] == 0} {
    error "tapped net [$net getName] has no cell pin in the release"
  }
  set branch [odb::dbNet_create $::block metal_eco_branch_[dict size $::branches]]
  $branch setSigType [$net getSigType]
  foreach iterm $new {
    $iterm disconnect
    $iterm connect $branch
  }
  hold_net $net [wire_shapes [$net getWire]]
  dict set ::branches [$net getName] $branch
  dict set ::anchors [$net getName] [list $candidates -1]
  next_anchor $net
}

proc next_anchor {net} {
  lassign [dict get $::anchors [$net getName]] candidates index
  set branch [dict get $::branches [$net getName]]
  if {$index >= 0} {
    set iterm [lindex $candidates $index 0]
    $iterm disconnect
    $iterm connect $net
  }
  incr index
  if {$index >= min([llength $candidates], 8)} {
    error "tapped net [$net getName]: the router found no way into any of its $index nearest pins"
  }
  lassign [lindex $candidates $index] anchor distance
  $anchor disconnect
  $anchor connect $branch
  dict set ::anchors [$net getName] [list $candidates $index]
  set new [lmap iterm [$branch getITerms] {expr {$iterm eq $anchor ? [continue] : [pin_name $iterm]}}]
  puts "metal eco: tapped net [$net getName] keeps its wiring, branch from [pin_name $anchor]\
    ([format %.1f [expr {$distance / double([$::block getDbUnitsPerMicron])}]] um) to [join $new]"
}

set held {}
set neighbours {}
dict for {name net} $taps {
  hold_tap $net [dict get $gained $name]
  lappend held $net
}
set branch_names [lmap net [dict values $branches] {$net getName}]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $branch_names} {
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
puts "metal eco: [expr {[dict size $touched] - [dict size $taps]}] nets to route whole, [dict size $taps] tapped nets\
  to route as branches, [expr {[llength $held] - [dict size $taps]}] held"
set stream [open $build/9_eco_nets.txt w]
puts $stream [join [lsort [dict keys $touched]] \n]
close $stream
set stream [open $build/9_eco_taps.txt w]
puts -nonewline $stream [join [lmap name [lsort [dict keys $taps]] {string cat $name \n}] ""]
close $stream

# route
set_routing_layers -signal $eco_bottom_layer-$eco_top_layer -clock $eco_bottom_layer-$eco_top_layer

# An anchor that the router cannot enter, shut in by the held wiring of its
# own net and its neighbours, gives way to the next nearest pin of the net.
while {1} {
  global_route
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/9_eco_drc.rpt -bottom_routing_layer $eco_bottom_layer \
    -top_routing_layer $eco_top_layer {*}$metal_eco_route_options} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set shut {}
  foreach {match instance pin} [regexp -all -inline {No access point for (\S+)/([^/\s]+) } $output] {
    dict for {name net} $branches {
      lassign [dict get $anchors $name] candidates index
      set anchor [lindex $candidates $index 0]
      if {[[$anchor getInst] getName] eq $instance && [[$anchor getMTerm] getName] eq $pin && $net ni $shut} {
        puts "metal eco: no way into the anchor $instance/$pin"
        lappend shut [dict get $taps $name]
      }
    }
  }
  if {$shut eq {}} {
    error $message
  }
  foreach net $shut {
    next_anchor $net
  }
}

# The router sees a tapped net and its branch as two nets, and marks where
# the branch meets the release wiring, or where the held via stands on the
# anchor. Markers between those two alone are not counted here, because
# they are one net in the spliced DEF, whose own check counts every marker.
set owners [dict create]
dict for {name net} $branches {
  dict set owners net:$name $name
  dict set owners net:[$net getName] $name
}
set stream [open $build/9_eco_drc.rpt]
set report [read $stream]
close $stream
set markers 0
set own_net 0
foreach marker [lrange [split [regsub -all -line {^\s*violation type} $report \x01] \x01] 1 end] {
  set sources {}
  regexp -line {srcs:(.*)$} $marker -> sources
  set nets [lsort -unique [lmap source [regexp -all -inline {\S+} $sources] {
    expr {[dict exists $owners $source] ? [dict get $owners $source] : "other $source"}
  }]]
  if {[llength $nets] == 1 && [dict exists $taps [lindex $nets 0]]} {
    incr own_net
  } else {
    incr markers
  }
}
puts "metal eco: $markers router violations, $own_net between a tapped net and its branch"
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
proc connections {entry} {
  set header [regsub {\s\+\s.*$} $entry {}]
  return [lmap pin [regexp -all -inline {\(\s*\S+\s+\S+\s*\)} $header] {regexp -all -inline {\S+} $pin}]
}

proc routing_segments {entry} {
  if {![regexp {\+ ROUTED\s+(.*?)\s*;\s*$} $entry -> routing]} {
    return {}
  }
  return [split [regsub -all {\s*\n\s*NEW\s+} $routing \x01] \x01]
}

# A tapped net's entry is the release's with the new pins added to its
# connections and the branch added as new segments after its wiring.
proc splice_tap {release scratch} {
  set old_pins [connections $release]
  set added {}
  foreach pin [connections $scratch] {
    if {$pin ni $old_pins} {
      append added " [join $pin]"
    }
  }
  set old_segments [routing_segments $release]
  set branch {}
  foreach segment [routing_segments $scratch] {
    if {$segment ni $old_segments} {
      append branch "\n      NEW $segment"
    }
  }
  if {$added eq {} || $branch eq {}} {
    error "the scratch DEF has no new pin or no branch for [lindex [connections $release] 0]"
  }
  set end [lindex [regexp -inline -indices {\s\+\s} $release] 0 0]
  set entry [string range $release 0 [expr {$end - 1}]]$added[string range $release $end end]
  regexp {^(.*?)\s*;\s*$} $entry -> body
  return "$body$branch ;\n"
}

lassign [net_entries [read_text $start_def]] head entries tail
lassign [net_entries [read_text $build/scratch.def]] scratch_head scratch_entries scratch_tail
dict for {name net} $touched {
  if {![dict exists $taps $name] && ![dict exists $scratch_entries $name]} {
    error "the scratch DEF has no net $name"
  }
  if {[dict exists $taps $name]} {
    set branch [[dict get $branches $name] getName]
    dict set entries $name [splice_tap [dict get $entries $name] [dict get $scratch_entries $branch]]
  } else {
    dict set entries $name [dict get $scratch_entries $name]
  }
}
set stream [open $build/9_eco.def w]
puts -nonewline $stream $head
puts $stream "NETS [dict size $entries] ;"
puts -nonewline $stream [join [dict values $entries] ""]
puts -nonewline $stream $tail
close $stream
