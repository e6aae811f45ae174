source [file join [file dirname [info script]] setup.tcl]
source $flow_dir/scan.tcl
load_stage 1_floorplan

swap_scan_flops

save_stage 2_scan_flops
