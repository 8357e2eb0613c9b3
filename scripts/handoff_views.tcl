# Abstract and timing views of the hand-off package, read together
foreach name {VIEWS_DIR VIEWS_TECH_LEF VIEWS_LEVELS VIEWS_CORNERS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "views: $name is not set"
  }
}
set dir $::env(VIEWS_DIR)

# abstracts
read_lef $::env(VIEWS_TECH_LEF)
foreach level $::env(VIEWS_LEVELS) {
  read_lef $dir/$level.lef
}
set failed 0
foreach level $::env(VIEWS_LEVELS) {
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "views: $dir/$level.lef has no macro $level"
  }
  set lef_pins {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict set lef_pins [$term getName] [string tolower [$term getIoType]]
    }
  }

  # Every corner's view must have exactly the abstract's signal pins, with
  # the same directions.
  foreach corner $::env(VIEWS_CORNERS) {
    set library ${level}_$corner
    read_liberty $dir/$library.lib
    if {[llength [get_lib_cells -quiet $library/$level]] != 1} {
      error "views: $library.lib has no cell $level"
    }
    set lib_pins {}
    foreach pin [get_lib_pins -quiet $library/$level/*] {
      if {![$pin is_bus]} {
        dict set lib_pins [get_name $pin] [get_property $pin direction]
      }
    }
    set problems {}
    dict for {pin direction} $lef_pins {
      if {![dict exists $lib_pins $pin]} {
        lappend problems "$pin is in the LEF only"
      } elseif {[dict get $lib_pins $pin] ne $direction} {
        lappend problems "$pin is [dict get $lib_pins $pin] in the Liberty and $direction in the LEF"
      }
    }
    dict for {pin direction} $lib_pins {
      if {![dict exists $lef_pins $pin]} {
        lappend problems "$pin is in the Liberty only"
      }
    }
    set size [format "%.2f x %.2f" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
    puts "views: $level $corner: [dict size $lib_pins] Liberty pins, [dict size $lef_pins] LEF signal pins, $size um"
    foreach problem [lrange $problems 0 9] {
      puts "views: $level $corner: $problem"
    }
    if {[llength $problems]} {
      set failed 1
    }
  }
}
if {$failed} {
  puts "views: FAIL"
  exit 1
}
puts "views: pass"
