# IHP SG13G2 views
foreach {name default} {PDK_ROOT /opt/pdk FLOW_HOME /opt/orfs/flow} {
  if {![info exists ::env($name)]} {
    set ::env($name) $default
  }
}
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit_platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's technology LEF, not the kit's, because sign-off reads that
# one: its TopMetal1 pitch, spacing and TopVia1 rule differ, and a DEF with
# the kit's via rules does not load against it. SRAMs take the platform's
# LEF where it has one.
set tech_lef $kit_platform/lef/sg13g2_tech.lef
set cell_lef $kit_platform/lef/sg13g2_stdcell.lef
proc sram_lef {master} {
  set lef $::kit_platform/lef/$master.lef
  if {![file exists $lef]} {
    set lef $::kit_ref/sg13g2_sram/lef/$master.lef
  }
  return $lef
}
# Cell timing from the platform's Liberty (revision 0.1.3), which sign-off
# reads, not the kit's (0.1.4). They differ in eleven cells, among them
# a21oi, a22oi, o21ai and the scan flops, and on the partition's worst
# setup path the kit's read 0.28 ns worse than sign-off.
set cell_lib(slow) $kit_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $kit_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $kit_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

# rows and tracks
set site CoreSite
set site_width 0.48
set row_height 3.78
set track_x 0.48
set track_y 0.42

# Each plain flop has a scan twin with the same clock, reset and output
# pins, so the swap keeps every connection and only adds SCD and SCE.
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

# Extraction of a routed layout as sign-off makes it: the kit's OpenRCX
# rules (not the flow platform's), sign-off's via resistances in ohms, and
# each corner's scale on capacitance (maximum at slow, minimum at fast).
# With the platform's rules and no scale, a long net read 12% less load and
# one path 0.68 ns more slack than sign-off found.
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
array set corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# one SPEF for each of the given corners
proc extract_to_spef {stage corners} {
  foreach {layer ohms} $::via_resistance {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build/$stage.spef
  foreach name $corners {
    scale_spef $::build/$stage.spef $::build/${stage}_$name.spef $::corner_cap_scale($name)
  }
}

# A copy of a SPEF with its capacitance unit scaled. The date line is
# blanked, because the stages after it are redone when the content of the
# file changes.
proc scale_spef {from to scale} {
  set in [open $from]
  set out [open $to w]
  set scaled 0
  while {[gets $in line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $scale}] $unit"
      set scaled 1
    } elseif {[string match {\*DATE *} $line]} {
      set line {*DATE ""}
    }
    puts $out $line
  }
  close $in
  close $out
  if {!$scaled} {
    error "scale_spef: no C_UNIT line in $from"
  }
}
