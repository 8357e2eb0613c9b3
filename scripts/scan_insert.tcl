# Full scan by odb edits, in two steps. scan_swap runs after the floorplan
# and puts every flop's scan twin in its place. scan_stitch runs after the
# first global placement and strings the flops of each clock domain into
# chains by location.

proc scan_enable_net {block} {
  set port [$block findBTerm $::scan_enable_port]
  if {$port eq "NULL"} {
    error "no port $::scan_enable_port"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $::scan_enable_port]
    $port connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [scan_enable_net $block]

  set flops {}
  foreach inst [$block getInsts] {
    if {[dict exists $::scan_twins [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }

  # The twin has more pins than the plain flop, so the cell is rebuilt
  # under the same name rather than swapped in place.
  foreach inst $flops {
    set name [$inst getName]
    set twin [$db findMaster [dict get $::scan_twins [[$inst getMaster] getName]]]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $enable

    # Until the chains are stitched, each flop shifts its own output back in.
    [$scan findITerm SCD] connect [output_net $block $scan Q]
  }

  # Synthesis ties the test pin of the clock gates that it infers low. Shift
  # needs every gate open, so those pins join scan_en, and a tie cell that
  # then drives nothing goes.
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_gate_masters} {
      continue
    }
    set test [$inst findITerm SCE]
    if {$test eq "NULL"} {
      continue
    }
    set tie [$test getNet]
    if {$tie eq $enable} {
      continue
    }
    $test disconnect
    $test connect $enable
    incr joined
    if {$tie ne "NULL"} {
      remove_unloaded_tie $tie
    }
  }

  global_connect
  puts "scan: [llength $flops] flops swapped for their scan twins"
  puts "scan: $joined clock gate test pins joined to $::scan_enable_port"
}

proc remove_unloaded_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# The clock port that reaches a pin, through buffers, inverters and clock
# gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::clock_gate_masters} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "clock of [[$iterm getInst] getName] passes $master [$inst getName]"
    }
  }
  error "no clock port reaches [[$iterm getInst] getName]"
}

proc is_sync_first_stage {inst} {
  foreach pattern $::sync_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# A flop whose reset pin is tied off holds no defined value after reset, so
# a chain that ended on it would leave its scan output unknown.
proc has_reset {inst} {
  set reset [$inst findITerm RESET_B]
  if {$reset eq "NULL"} {
    return 0
  }
  set net [$reset getNet]
  if {$net eq "NULL"} {
    return 0
  }
  # The tie may sit behind the buffers that repair put on its net.
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 1
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match *tie* $master]} {
      return 0
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 1
    }
    set net ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 1
    }
  }
  return 1
}

# Serpentine order in columns, north to south in the first, so that a chain
# starts near the scan ports on the north edge.
proc serpentine {flops column} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set index [expr {int($x / ($column * $micron))}]
    set along [expr {$index % 2 == 0 ? -$y : $y}]
    lappend keyed [list $index $along $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set scan_masters [dict values $::scan_twins]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} {
      dict lappend domains [clock_root [$inst findITerm CLK]] $inst
    }
  }
  foreach domain [dict keys $domains] {
    if {![dict exists $::scan_chains $domain]} {
      error "flops on $domain have no scan chain"
    }
  }

  foreach {domain bits} $::scan_chains {
    if {![dict exists $domains $domain]} {
      error "no flops on $domain"
    }
    set ordered [serpentine [dict get $domains $domain] $::scan_column]
    set count [llength $bits]
    set total [llength $ordered]
    for {set chain 0} {$chain < $count} {incr chain} {
      set bit [lindex $bits $chain]
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set flops [lrange $ordered $first $last]

      # A chain that ends on a synchronizer's first stage would carry its
      # metastable value out of the block, and one that ends on a flop
      # without reset leaves its output unknown after reset, so the last
      # flop that is neither moves to the end.
      set tail [expr {[llength $flops] - 1}]
      while {$tail >= 0 && ([is_sync_first_stage [lindex $flops $tail]] || ![has_reset [lindex $flops $tail]])} {
        incr tail -1
      }
      if {$tail < 0} {
        error "chain $bit has no flop with a reset that may end it"
      }
      set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

      set scan_in [$block findBTerm "$::scan_in_port\[$bit\]"]
      set scan_out [$block findBTerm "$::scan_out_port\[$bit\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "no scan port for chain $bit"
      }
      set net [$scan_in getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$::scan_in_port\[$bit\]"]
        $scan_in connect $net
      }
      foreach inst $flops {
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $net
        set net [output_net $block $inst Q]
      }

      # The RTL ties the scan outputs low. The tie cell goes once it drives
      # nothing else.
      set tied [$scan_out getNet]
      if {$tied ne "NULL"} {
        $scan_out disconnect
        remove_unloaded_tie $tied
      }
      $scan_out connect $net
      puts "scan: chain $bit on $domain, [llength $flops] flops"
    }
  }
}
