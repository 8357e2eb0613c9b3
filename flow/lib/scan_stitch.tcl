source flow/lib/common.tcl
source scripts/scan_insert.tcl

load_stage 3_global_place
scan_stitch
save_stage 4_scan_stitch
