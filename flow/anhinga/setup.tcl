# anhinga top settings

# netlist and the partition's views
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist}
set partition_master cavity
set partition_views $::env(FLOW_PARTITION)
set block_lefs [list $partition_views/cavity.lef]
foreach view_corner {slow typ fast} {
  set block_libs($view_corner) [list $partition_views/cavity_$view_corner.lib]
}

# outline
set partition_edge 30.24
set partition_gap 24.96
set partition_corridor 50.0
set aspect 2.0
set core_margin_x 2.88
set core_margin_y 3.78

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
set tm2_width 5.00
set tm2_pitch 50.40
set tm2_offset 25.20
set sram_m5_width 2.0
set sram_m5_pitch 18.90
set supply_pin_layers {TopMetal2}

# routing
set min_signal_layer Metal2
set max_signal_layer TopMetal1

# placement
set place_density 0.55

# scan
set scan_chains {core_clk {8 9} reg_clk {10}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_first_stages {*_sync.meta*}
set scan_column 100.0
