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
# The top has no Metal5 stripes in its core grid yet. With them the grid
# generator cuts off the rails in the lanes between the partitions and drops
# those rows, where the clock trunk needs its buffers.
set rail_width 0.44
set tm1_width 2.20
set tm1_pitch 50.40
set tm1_offset 25.20
# The first TopMetal2 strap (VSS, centred at y = 12.60 um) lies wholly in the
# margin below the partitions. With an offset of 25.20 it straddled their
# south edge and overlapped the top's TopMetal1 stripes there by 0.48 um,
# too little for a TopVia2, which left 68 crossings on VSS without a via.
# This offset also keeps every other strap either on the partitions' supply
# pins or on the top's stripes, and the last one inside the core.
set tm2_width 5.00
set tm2_pitch 50.40
set tm2_offset 8.82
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
