# Diodes at the partition edges

# A gate inside a partition meets the top's wires through the partition's own
# metal, which the router knows only from the abstract, and the kit's antenna
# deck does not count the partition's drivers reliably across the edge. So
# every partition input gets a diode just outside its pin, and every top gate
# that a partition drives gets one beside it. Clock nets get none, because
# their trees hold only clock gates, buffers and inverters.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diode_count 0

proc add_diode {net x y} {
  global block diode_master diode_count
  set inst [odb::dbInst_create $block $diode_master partition_diode_$diode_count]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diode_count
}

foreach partition [macro_instances] {
  if {[[$partition getMaster] getName] ne $partition_master} {
    continue
  }
  set edge [$partition getBBox]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    set pin [lindex [get_pins [$partition getName]/[[$iterm getMTerm] getName]] 0]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [sta::is_clock $pin]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set shape [$iterm getBBox]
      if {[$shape yMin] > ([$edge yMin] + [$edge yMax]) / 2} {
        set y [expr {[$edge yMax] + [to_dbu $macro_halo]}]
      } else {
        set y [expr {[$edge yMin] - [to_dbu [expr {$macro_halo + $row_height}]]}]
      }
      add_diode $net [$shape xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {[$load isInputSignal] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "partition diodes: $diode_count"

global_connect
detailed_placement
check_placement
