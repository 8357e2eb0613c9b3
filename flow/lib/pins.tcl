# Bits of a bus, least significant first, or the port itself when it is a
# single bit.
proc bus_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base index] && $base eq $name} {
      lappend bits [list $index $port]
    }
  }
  if {[llength $bits] == 0} {
    error "no port $name"
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# Pins in a row along the south or north edge, west to east, from x_start at
# a fixed pitch. Centres land on the vertical track grid.
proc place_pin_row {pins side x_start pitch layer size} {
  set die [[ord::get_db_block] getDieArea]
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  if {$side eq "south"} {
    set y [expr {[$die yMin] / double($micron)}]
  } else {
    set y [expr {[$die yMax] / double($micron)}]
  }
  set x $x_start
  foreach pin $pins {
    set x_track [expr {round($x / $::track_x) * $::track_x}]
    place_pin -pin_name $pin -layer $layer -location [list $x_track $y] \
      -pin_size $size -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Pitch that spreads a row over a span, on whole tracks.
proc row_pitch {count span} {
  return [expr {floor($span / $count / $::track_x) * $::track_x}]
}
