# cavity partition settings

# netlist
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set block_lefs {}
array set block_libs {slow {} typ {} fast {}}

# outline, frozen with the RTL
set die_width 844.80
set die_height 1341.90
set core_llx 2.88
set core_lly 3.78
set core_width 839.04
set core_height 1334.34

# macros, by instance name
set capture_master RM_IHPSG13_1P_256x64_c2_bm_bist
set table_master RM_IHPSG13_1P_256x32_c2_bm_bist
set capture_pattern *capture*
set nco_pattern *nco*
set calibration_pattern *calibration*
set bias_pattern *tuning*
set macro_halo 4.0
set channel_rows 24

# pins
set south_pin_layer Metal2
set north_pin_layer Metal2
set pin_pitch 0.96
set pin_size {0.20 1.00}
set corridor_start 4.80

# grid
# The TopMetal1 stripes start a VSS and VDD pair 12.60 um into the core, so
# that both lie inside the west corridor beside the capture buffer, whose
# rails reach no other stripe. The Metal5 stripes lie halfway between two
# rails, clear of the rails' via stacks.
set rail_width 0.44
set m5_width 1.60
set m5_pitch 75.60
set m5_offset 20.79
set tm1_width 2.20
set tm1_pitch 50.40
set tm1_offset 12.60
set sram_m5_width 2.0
set sram_m5_pitch 18.90
set supply_pin_layers {TopMetal1}

# routing
set min_signal_layer Metal2
set max_signal_layer Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# placement
set place_density 0.62

# scan
set scan_chains {core_clk {0 1}}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_port scan_en
set sync_first_stages {*_sync.meta*}
set scan_column 50.0
