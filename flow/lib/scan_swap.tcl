source flow/lib/common.tcl
source scripts/scan_insert.tcl

load_stage 1_floorplan
scan_swap
save_stage 2_scan_swap
