# anhinga top settings

# netlist and the partition's views
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set partition_master cavity
set partition_views $::env(FLOW_PARTITION)
set block_lefs [list $partition_views/cavity.lef]
foreach view_corner {slow typ fast} {
  set block_libs($view_corner) [list $partition_views/cavity_$view_corner.lib]
}

# outline, frozen with the RTL
set die_width 3514.56
set die_height 1757.70
set core_llx 2.88
set core_lly 3.78
set core_width 3508.80
set core_height 1750.14

# partition row
set partition_edge 30.24
set partition_gap 24.96
set partition_corridor 50.0

# macros, by instance name
set program_pattern *program*
set post_mortem_pattern *post_mortem*
set macro_halo 4.0

# pins
set south_pin_layer Metal2
set north_pin_layer Metal2
set north_pin_pitch 1.92
set pin_size {0.20 1.00}

# grid
# The partition's lower grid, with the TopMetal1 stripes set by the lanes.
# The rows between two partitions are 16.32 um wide, too narrow for a VSS
# and a VDD stripe at an even spread. A pitch of 1/18 of the partition pitch
# (869.76 um), with each VDD stripe 8.00 um east of its VSS stripe, puts the
# same pair into the rows of every lane and of both side margins.
set rail_width 0.44
set m5_width 1.60
set m5_pitch 75.60
set m5_offset 20.79
set tm1_width 2.20
set tm1_pitch 48.32
set tm1_spacing 5.80
set tm1_offset 10.88
# Each TopMetal2 strap lies wholly on the partitions' supply pins, wholly on
# the top's stripes, or across the lane stripes alone, because a strap that
# overlaps a stripe end by less than a TopVia2 gets no via there. The margin
# below the partitions holds the first VSS strap and a VDD strap of its own
# at y = 22.00 um.
set tm2_width 5.00
set tm2_pitch 50.40
set tm2_offset 8.82
set tm2_margin_offset 18.22
set sram_m5_width 2.0
set sram_m5_pitch 18.90
set supply_pin_layers {TopMetal2}

# routing
set min_signal_layer Metal2
set max_signal_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# placement
set place_density 0.55

# scan
set scan_chains {core_clk {8 9} reg_clk {10}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_first_stages {*_sync.meta*}
set scan_column 100.0
