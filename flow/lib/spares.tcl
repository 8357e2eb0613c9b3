# Spare and revision cells, after scan stitching and before repair

# cluster contents, the same at both levels
set spare_mix {
  sdfrbpq sg13g2_sdfrbpq_1 2
  nand2  sg13g2_nand2_1  2
  nor2   sg13g2_nor2_1   2
  nand3  sg13g2_nand3_1  1
  nor3   sg13g2_nor3_1   1
  a21oi  sg13g2_a21oi_1  1
  o21ai  sg13g2_o21ai_1  1
  mux2   sg13g2_mux2_1   1
  xor2   sg13g2_xor2_1   1
  inv    sg13g2_inv_1    2
  buf    sg13g2_buf_4    1
  tiehi  sg13g2_tiehi    1
}
set spare_tie_master sg13g2_tielo
set spare_ties 5
set spare_tie_fanout 8

# The revision cells are the tie cells found by name. A level in which none
# match passes only while revision_pairs_optional is 1, and any other count
# than the level's revision_pairs fails.
set revision_pattern {*g_revision*u_revision.u_*}
set revision_pairs_optional 0

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Grid area: the core, and at the top only the strip above the partitions.
# Every macro with its keep-out is blocked.
set core [$block getCoreArea]
set area [list [expr {[$core xMin] / $micron}] [expr {[$core yMin] / $micron}] \
  [expr {[$core xMax] / $micron}] [expr {[$core yMax] / $micron}]]
set blocked {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] / $micron - $macro_halo}] [expr {[$box yMin] / $micron - $macro_halo}] \
    [expr {[$box xMax] / $micron + $macro_halo}] [expr {[$box yMax] / $micron + $macro_halo}]]
  if {[info exists partition_master] && [[$inst getMaster] getName] eq $partition_master} {
    lset area 1 [expr {max([lindex $area 1], [$box yMax] / $micron + $macro_halo)}]
  }
}

proc in_box {box x y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc is_free {x y} {
  if {![in_box $::area $x $y]} {
    return 0
  }
  foreach box $::blocked {
    if {[in_box $box $x $y]} {
      return 0
    }
  }
  return 1
}

# A point on a keep-out moves just past the nearest of its edges that leaves
# it free, by the clearance that the cluster needs.
proc clear_of_macros {x y clearance} {
  for {set round 0} {$round < 4} {incr round} {
    set box ""
    foreach candidate $::blocked {
      if {[in_box $candidate $x $y]} {
        set box $candidate
      }
    }
    if {$box eq ""} {
      return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set best ""
    foreach point [list [list $x [expr {$y0 - $clearance}]] [list $x [expr {$y1 + $clearance}]] \
                     [list [expr {$x0 - $clearance}] $y] [list [expr {$x1 + $clearance}] $y]] {
      lassign $point px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {[is_free $px $py] && ($best eq "" || $distance < [lindex $best 2])} {
        set best [list $px $py $distance]
      }
    }
    if {$best eq ""} {
      error "spares: no free rows beside the keep-out at ($x, $y)"
    }
    lassign $best x y
  }
  error "spares: no free point near ($x, $y)"
}

proc signal_pins {master direction} {
  set pins {}
  foreach mterm [[$::db findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq $direction && [$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Cells of a mix in order, each with its kind and index, and the tie cells
# that its inputs need.
set db [ord::get_db]
proc cluster_cells {mix ties} {
  set cells {}
  foreach {kind master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend cells $kind $index $master
    }
  }
  for {set index 0} {$index < $ties} {incr index} {
    lappend cells tielo $index $::spare_tie_master
  }
  return $cells
}

proc cluster_inputs {cells} {
  set inputs 0
  foreach {kind index master} $cells {
    if {$kind ne "tielo"} {
      incr inputs [llength [signal_pins $master INPUT]]
    }
  }
  return $inputs
}

set tie_pin [lindex [signal_pins $spare_tie_master OUTPUT] 0]

# Each cluster starts as a block of three rows centred on its point, which
# the legalizer then spreads over the nearest free sites.
set block_rows 3
set clearance [expr {($block_rows / 2.0 + 1) * $row_height}]

proc place_cluster {prefix center_x center_y cells ties} {
  set micron $::micron
  set cluster_width 0.0
  set widest 0.0
  foreach {kind index master} $cells {
    set width [expr {[[$::db findMaster $master] getWidth] / $micron}]
    set cluster_width [expr {$cluster_width + $width}]
    set widest [expr {max($widest, $width)}]
  }
  set tie_loads [expr {int(ceil(double([cluster_inputs $cells]) / $ties))}]
  if {$tie_loads > $::spare_tie_fanout} {
    error "spares: [cluster_inputs $cells] inputs of $prefix need more than $ties tie cells of $::spare_tie_fanout loads"
  }
  set block_width [expr {max($widest, $cluster_width / $::block_rows)}]

  set tie_nets {}
  for {set index 0} {$index < $ties} {incr index} {
    set net ${prefix}_tie_$index
    make_net $net
    lappend tie_nets $net
    lappend ::spare_nets $net
  }

  set x [expr {$center_x - $block_width / 2}]
  set y [expr {$center_y - $::block_rows * $::row_height / 2}]
  set row_start $x
  set tied 0
  foreach {kind index master} $cells {
    set name ${prefix}_${kind}_$index
    set width [expr {[[$::db findMaster $master] getWidth] / $micron}]
    if {$x + $width > $row_start + $block_width + 0.001} {
      set x $row_start
      set y [expr {$y + $::row_height}]
    }
    place_inst -name $name -cell $master -location [list $x $y]
    set x [expr {$x + $width}]
    lappend ::spare_names $name
    set ::spare_area [expr {$::spare_area + $width * $::row_height}]

    if {$kind eq "tielo"} {
      connect_pin [lindex $tie_nets $index] $name/$::tie_pin
    } else {
      foreach pin [signal_pins $master INPUT] {
        connect_pin [lindex $tie_nets [expr {$tied / $tie_loads}]] $name/$pin
        incr tied
      }
    }
  }
  puts [format "spares: cluster %s at (%.2f, %.2f) um" $prefix $center_x $center_y]
}

# grid points, row by row from the south-west
lassign $area area_llx area_lly area_urx area_ury
set pitch_x [expr {($area_urx - $area_llx) / $spare_columns}]
set row_margin $spare_row_margin
if {$row_margin eq ""} {
  set row_margin [expr {($area_ury - $area_lly) / $spare_rows / 2.0}]
}
set pitch_y [expr {$spare_rows > 1 ? ($area_ury - $area_lly - 2 * $row_margin) / ($spare_rows - 1) : 0}]
set spare_points {}
for {set row 0} {$row < $spare_rows} {incr row} {
  set y [expr {$area_lly + $row_margin + $row * $pitch_y}]
  set shift [expr {$spare_row_shift * ($row - ($spare_rows - 1) / 2.0)}]
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$area_llx + ($column + 0.5 + $shift) * $pitch_x}]
    lappend spare_points [clear_of_macros $x $y $clearance]
  }
}

# The cells of the combinational cones that end at the D pins of a set of
# registers, found through the nets back to the first register or port.
proc cone_cells {patterns} {
  set ends {}
  foreach inst [$::block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend ends $inst
      }
    }
  }
  if {![llength $ends]} {
    error "spares: no register matches $patterns"
  }
  set seen [dict create]
  set pending {}
  foreach inst $ends {
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "spares: register [$inst getName] has no D net"
    }
    lappend pending [$iterm getNet]
  }
  set visited [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [$driver getMaster]
      if {[$master isSequential] || [$master isBlock] || [dict exists $seen [$driver getName]]} {
        continue
      }
      dict set seen [$driver getName] $driver
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return [dict values $seen]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$sum_x / $count / $::micron}] [expr {$sum_y / $count / $::micron}]]
}

# clusters
set spare_names {}
set spare_nets {}
set spare_area 0.0
set cluster 0
set spares_wanted [expr {[info exists ::env(FLOW_SPARES)] ? $::env(FLOW_SPARES) : "all"}]
if {$spares_wanted ni {all none}} {
  error "spares: FLOW_SPARES is '$spares_wanted', not all or none"
}
if {$spares_wanted eq "all"} {
  set grid_cells [cluster_cells $spare_mix $spare_ties]
  foreach point $spare_points {
    place_cluster [format "spare_c%02d" $cluster] {*}$point $grid_cells $spare_ties
    incr cluster
  }

  # Datapath clusters stand at the middle of the cones that they serve.
  foreach {registers mix ties} $datapath_clusters {
    lassign [centroid [cone_cells $registers]] x y
    place_cluster [format "spare_c%02d" $cluster] {*}[clear_of_macros $x $y $clearance] [cluster_cells $mix $ties] $ties
    incr cluster
  }
}

# Repair would size, buffer or remove cells that drive nothing, so the
# spares and their tie nets are kept from it.
if {[llength $spare_names]} {
  set_dont_touch [get_cells $spare_names]
  set_dont_touch [get_nets $spare_nets]
}
puts [format "spares: %d clusters, %d cells, %.1f um2" $cluster [llength $spare_names] $spare_area]

# Revision cells. The pair of a bit shares the instance path up to its last
# part. The cell of the pair that drives nothing moves beside the one that
# drives the bit, so that a metal-only change moves a wire of a few microns.
proc drives_load {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

set revision_groups [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo} && [string match $revision_pattern [$inst getName]]} {
    regsub {\.[^.]*$} [$inst getName] {} parent
    dict lappend revision_groups $parent $inst
  }
}
set revision_cells {}
dict for {parent insts} $revision_groups {
  set masters [lsort [lmap inst $insts {[$inst getMaster] getName}]]
  if {$masters ne {sg13g2_tiehi sg13g2_tielo}} {
    error "revision cell $parent holds [join $masters {, }], not one sg13g2_tiehi and one sg13g2_tielo"
  }
  set used {}
  set unused {}
  foreach inst $insts {
    if {[drives_load $inst]} {
      lappend used $inst
    } else {
      lappend unused $inst
    }
  }
  if {[llength $used] != 1} {
    error "revision cell $parent: [llength $used] of its two tie cells drive the bit, not one"
  }
  set used [lindex $used 0]
  set unused [lindex $unused 0]
  lassign [$used getLocation] x y
  $unused setOrient [$used getOrient]
  $unused setLocation [expr {$x + [[$used getMaster] getWidth]}] $y
  $unused setPlacementStatus PLACED
  lappend revision_cells $used $unused
}
set pairs [dict size $revision_groups]
if {$pairs == 0 && $revision_pairs_optional} {
  puts "revision cells: none match $revision_pattern, which the settings allow"
} elseif {$pairs != $revision_pairs} {
  error "revision cells: $pairs pairs match $revision_pattern, the level has $revision_pairs"
} else {
  foreach inst $revision_cells {
    $inst setDoNotTouch 1
  }
  puts "revision cells: $pairs pairs, each unused cell moved beside its pair"
}

global_connect
